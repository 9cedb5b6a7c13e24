# Host port unit

BUILD ?= build

HOST_DIR := $(BUILD)/host
HOST_RTL := rtl/common/sync_bit.sv rtl/common/gray_encode.sv rtl/common/gray_decode.sv rtl/host/host_toggle_rx.sv rtl/host/host_ram.sv \
	rtl/host/host_log_ram.sv rtl/host/host_qspi.sv rtl/host/host_list_reader.sv \
	rtl/host/host_tex_reader.sv rtl/host/host_log_ctl.sv rtl/host/host_log_render.sv \
	rtl/host/host_ctl.sv rtl/host/host_port.sv
HOST_TB  := tb/unit/host_port_tb.sv

# Testbench style warnings only, the design files are linted with -Wall alone.
# Keep the generated C++ unsplit: Verilator 5.046 splits the testbench's long
# initial block across functions and leaves a fork's join counter in another
# one, which does not compile.
HOST_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wall \
	-Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-ZERODLY -Wno-SYNCASYNCNET \
	-Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --output-split 0 --output-split-cfuncs 0

# Each run must end with the summary line; a run without one counts as a miss
define host_result
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) 2>/dev/null | tail -n 1); \
	if [ -z "$$summary" ]; then \
	  echo "unit-host: $(2) ended without a result"; failed=$$((failed + 1)); \
	else \
	  passed=$$((passed + $$(echo "$$summary" | cut -d' ' -f1))); \
	  failed=$$((failed + $$(echo "$$summary" | cut -d' ' -f3))); \
	  if [ $$status -ne 0 ] && [ "$$(echo "$$summary" | cut -d' ' -f3)" = 0 ]; then \
	    echo "unit-host: $(2) exited with $$status"; failed=$$((failed + 1)); \
	  fi; \
	fi
endef

.PHONY: unit-host unit-host-bad unit-host-bad-top host-synth host-pnr unit-host-mutants

unit-host: unit-host-bad
	@mkdir -p $(HOST_DIR)
	@passed=0; failed=0; \
	echo "unit-host: lint"; \
	if verilator --lint-only -Wall --top-module host_port $(HOST_RTL) > $(HOST_DIR)/lint.log 2>&1; then \
	  passed=$$((passed + 1)); \
	else \
	  cat $(HOST_DIR)/lint.log; failed=$$((failed + 1)); \
	fi; \
	echo "unit-host: host_port_tb under verilator"; \
	$(HOST_VERILATOR) --top-module host_port_tb -Mdir $(HOST_DIR)/verilator \
	  $(HOST_TB) $(HOST_RTL) > $(HOST_DIR)/verilator.build.log 2>&1 && \
	$(HOST_DIR)/verilator/Vhost_port_tb +verilator+quiet > $(HOST_DIR)/verilator.log 2>&1; \
	status=$$?; \
	if [ ! -s $(HOST_DIR)/verilator.log ]; then cat $(HOST_DIR)/verilator.build.log; fi; \
	cat $(HOST_DIR)/verilator.log 2>/dev/null; \
	$(call host_result,$(HOST_DIR)/verilator.log,verilator); \
	echo "unit-host: host_port_tb under icarus"; \
	iverilog -g2012 -s host_port_tb -o $(HOST_DIR)/host_port_tb.vvp $(HOST_TB) $(HOST_RTL) \
	  > $(HOST_DIR)/icarus.build.log 2>&1 && \
	vvp -n $(HOST_DIR)/host_port_tb.vvp > $(HOST_DIR)/icarus.log 2>&1; \
	status=$$?; \
	if [ ! -s $(HOST_DIR)/icarus.log ]; then cat $(HOST_DIR)/icarus.build.log; fi; \
	cat $(HOST_DIR)/icarus.log 2>/dev/null; \
	$(call host_result,$(HOST_DIR)/icarus.log,icarus); \
	echo "unit-host: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Pass only if the testbench rejects every planted bad case of the serial
# side with the message the case expects
unit-host-bad:
	@mkdir -p $(HOST_DIR)/bad
	@passed=0; failed=0; \
	for case in tests/cases/host/*.sed; do \
	  name=$$(basename $$case .sed); dir=$(HOST_DIR)/bad/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  echo "unit-host-bad: $$name"; \
	  sed -f $$case rtl/host/host_qspi.sv > $$dir/host_qspi.sv; \
	  if cmp -s $$dir/host_qspi.sv rtl/host/host_qspi.sv; then echo "  the case changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  rtl=$$(echo $(HOST_RTL) | sed "s|rtl/host/host_qspi.sv|$$dir/host_qspi.sv|"); \
	  if ! $(HOST_VERILATOR) --top-module host_port_tb -Mdir $$dir/obj $(HOST_TB) $$rtl > $$dir/build.log 2>&1; then \
	    tail -n 20 $$dir/build.log; echo "  the case does not build"; failed=$$((failed + 1)); \
	  elif scripts/expect_reject.sh $$case $$dir/run.log -- $$dir/obj/Vhost_port_tb +verilator+quiet; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "unit-host-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# The same bad cases in the top-level testbench on the smoke script, outside
# CI because each case builds the whole design
HOST_BAD_TOP := $(HOST_DIR)/bad_top
HOST_BAD_SCRIPT := tests/cases/tb/smoke.hs

unit-host-bad-top: cmodel
	@mkdir -p $(HOST_BAD_TOP)
	@passed=0; failed=0; \
	for case in tests/cases/host/*.sed; do \
	  name=$$(basename $$case .sed); dir=$(HOST_BAD_TOP)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  echo "unit-host-bad-top: $$name, building"; \
	  sed -f $$case rtl/host/host_qspi.sv > $$dir/host_qspi.sv; \
	  rtl=$$(echo $(RTL_FILES) | sed "s|rtl/host/host_qspi.sv|$$dir/host_qspi.sv|"); \
	  if ! verilator $(TB_VERILATOR_FLAGS) -GLINES=$(LINES) -GLINES_TOTAL=$(LINES_TOTAL) --top-module tb_top \
	       -Mdir $$dir/obj -o ../tb_top $$rtl $(TB_FILES) > $$dir/build.log 2>&1; then \
	    tail -n 20 $$dir/build.log; echo "  the case does not build"; failed=$$((failed + 1)); continue; fi; \
	  echo "unit-host-bad-top: $$name, running $(HOST_BAD_SCRIPT)"; \
	  $(TB_MODEL) --script $(HOST_BAD_SCRIPT) --out $$dir/expect --lines $(LINES) --lines-total $(LINES_TOTAL) \
	    > $$dir/model.log 2>&1 || { cat $$dir/model.log; failed=$$((failed + 1)); continue; }; \
	  if scripts/expect_reject.sh $$case $$dir/sim.log -- $$dir/tb_top +script=$(HOST_BAD_SCRIPT) +expect=$$dir/expect \
	       +lines=$(LINES) +lines_total=$(LINES_TOTAL); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "unit-host-bad-top: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Cell counts for the unit alone
host-synth:
	@mkdir -p $(HOST_DIR)
	yosys -q -l $(HOST_DIR)/synth.log -p "read_slang $(HOST_RTL) --top host_port; \
	  synth_ecp5 -nowidelut -top host_port -json $(HOST_DIR)/host_port.json; \
	  tee -o $(HOST_DIR)/synth_stat.txt stat"
	@grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|PDPW16KD|MULT18X18D)$$' $(HOST_DIR)/synth_stat.txt

# Out-of-context timing, every clock against 120 MHz, which covers clk_render
# with a third in hand and clk_ctl and SCLK with more
HOST_SEED ?= 1

host-pnr: host-synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(HOST_DIR)/host_port.json \
	  --out-of-context --placer static --freq 120 --seed $(HOST_SEED) \
	  > $(HOST_DIR)/pnr_seed$(HOST_SEED).log 2>&1
	@grep -E 'Max frequency|Max delay' $(HOST_DIR)/pnr_seed$(HOST_SEED).log | tail -n 10

# Planted faults: the testbench must fail on every one of them
HOST_MUTANTS := tex_overrun_commit list_overrun_commit prime_off hold_ignored \
	no_discard read_early release_early log_outside_list front_local \
	irq_clear_wins error_clear_wins range_line_kept resync_ignored \
	replay_on_ctl_reset acknowledge_on_ctl_reset

HOST_MUTANT_FILE_tex_overrun_commit  := rtl/host/host_ctl.sv
HOST_MUTANT_SED_tex_overrun_commit   := s/commit_tex = end_clean_q & ~end_overrun_q;/commit_tex = end_clean_q;/
HOST_MUTANT_FILE_list_overrun_commit := rtl/host/host_ctl.sv
HOST_MUTANT_SED_list_overrun_commit  := s/go_bad = (state_next == LIST_BUILDING);/commit_list = (state_next == LIST_BUILDING);/
HOST_MUTANT_FILE_prime_off           := rtl/host/host_toggle_rx.sv
HOST_MUTANT_SED_prime_off            := s/(warm == 2.d3);/1;/
HOST_MUTANT_FILE_hold_ignored        := rtl/host/host_qspi.sv
HOST_MUTANT_SED_hold_ignored         := s/wire frame_rst = qspi_cs_n | hold_at_cs;/wire frame_rst = qspi_cs_n | (hold_at_cs \& qspi_cs_n);/
HOST_MUTANT_FILE_no_discard          := rtl/host/host_list_reader.sv
HOST_MUTANT_SED_no_discard           := s/\(discard_pending <= 1.b\)1;/\10;/
HOST_MUTANT_FILE_read_early          := rtl/host/host_qspi.sv
HOST_MUTANT_SED_read_early           := s/\(count == 5.d\)15) begin/\114) begin/
HOST_MUTANT_FILE_release_early       := rtl/host/host_ctl.sv
HOST_MUTANT_SED_release_early        := s/else if (cs_high \&\& !resync)/else if (!resync)/
HOST_MUTANT_FILE_log_outside_list    := rtl/host/host_ctl.sv
HOST_MUTANT_SED_log_outside_list     := s/assign log_write_valid   = write_render \& (list_state == LIST_BUILDING);/assign log_write_valid   = write_render;/
HOST_MUTANT_FILE_front_local         := rtl/host/host_ctl.sv
HOST_MUTANT_SED_front_local          := s/wire front_valid = swap_seen | front_valid_sync;/wire front_valid = swap_seen | (front_valid_sync \& swap_seen);/
HOST_MUTANT_FILE_irq_clear_wins      := rtl/host/host_ctl.sv
HOST_MUTANT_SED_irq_clear_wins       := s/irq_status <= (irq_status \& ~(write_irq \& write_data_q\[0\])) | frame_event;/irq_status <= (irq_status | frame_event) \& ~(write_irq \& write_data_q[0]);/
HOST_MUTANT_FILE_error_clear_wins    := rtl/host/host_ctl.sv
HOST_MUTANT_SED_error_clear_wins     := s/error <= error_kept | error_set;/error <= (error | error_set) \& ~(error \& ~error_kept);/
HOST_MUTANT_FILE_range_line_kept     := rtl/host/host_ctl.sv
HOST_MUTANT_SED_range_line_kept      := s/if (report_event \&\& range_hit \&\& !error_kept\[4\])/if (report_event \&\& range_hit \&\& !error[4])/
HOST_MUTANT_FILE_resync_ignored      := rtl/host/host_ctl.sv
HOST_MUTANT_SED_resync_ignored       := s/if (hold_age == 2.d3 \&\& swap_idle_sync \&\& !replay_busy)/if ((hold_age[1] || swap_idle_sync) \&\& !replay_busy)/
HOST_MUTANT_FILE_replay_on_ctl_reset := rtl/host/host_log_ctl.sv
HOST_MUTANT_SED_replay_on_ctl_reset  := s/always_ff @(posedge clk or posedge rst_hard) begin/always_ff @(posedge clk or posedge rst_hard or posedge rst) begin/;s/if (rst_hard) begin/if (rst_hard || rst) begin/
HOST_MUTANT_FILE_acknowledge_on_ctl_reset := rtl/host/host_ctl.sv
HOST_MUTANT_SED_acknowledge_on_ctl_reset  := s/.clk(clk_ctl), .rst(rst_ctl_hard), .toggle(list_swapped_toggle),/.clk(clk_ctl), .rst(rst_ctl), .toggle(list_swapped_toggle),/

unit-host-mutants:
	@mkdir -p $(HOST_DIR)/mutants
	@caught=0; missed=0; \
	$(foreach mutant,$(HOST_MUTANTS), \
	  dir=$(HOST_DIR)/mutants/$(mutant); rm -rf $$dir; mkdir -p $$dir; \
	  rtl=""; \
	  for file in $(HOST_RTL); do \
	    if [ $$file = $(HOST_MUTANT_FILE_$(mutant)) ]; then \
	      sed -e '$(HOST_MUTANT_SED_$(mutant))' $$file > $$dir/$$(basename $$file); \
	      if cmp -s $$file $$dir/$$(basename $$file); then echo "mutant $(mutant): edit did not apply"; missed=$$((missed + 1)); fi; \
	      rtl="$$rtl $$dir/$$(basename $$file)"; \
	    else \
	      rtl="$$rtl $$file"; \
	    fi; \
	  done; \
	  echo "mutant $(mutant): building"; \
	  $(HOST_VERILATOR) --top-module host_port_tb -Mdir $$dir/obj $(HOST_TB) $$rtl > $$dir/build.log 2>&1 && \
	  $$dir/obj/Vhost_port_tb +verilator+quiet > $$dir/run.log 2>&1; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$dir/run.log 2>/dev/null | tail -n 1); \
	  if [ -n "$$summary" ] && [ "$$(echo "$$summary" | cut -d' ' -f3)" != 0 ]; then \
	    echo "mutant $(mutant): caught, $$summary"; grep '^FAIL' $$dir/run.log | head -n 3; caught=$$((caught + 1)); \
	  else \
	    echo "mutant $(mutant): missed ($${summary:-no result})"; missed=$$((missed + 1)); \
	  fi; \
	) \
	echo "unit-host-mutants: $$caught caught, $$missed missed"; \
	test $$missed -eq 0
