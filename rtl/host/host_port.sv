// Host port

module host_port (
  input  wire        qspi_sclk,
  input  wire        qspi_cs_n,
  input  wire [3:0]  qspi_io_in,
  output wire [3:0]  qspi_io_out,
  output wire        qspi_io_oe,

  input  wire        clk_ctl,
  input  wire        rst_ctl,
  input  wire        rst_ctl_hard,
  input  wire        clk_render,
  input  wire        rst_mem_ctl,
  input  wire        rst_any_ctl,

  output wire        host_rdy,
  output wire        host_irq_n,
  output wire [4:0]  soft_reset,

  output wire        list_valid,
  input  wire        list_ready,
  output wire [1:0]  list_kind,
  output wire [31:0] list_word,
  input  wire        geom_parse_error,
  input  wire        geom_drained,

  output wire        texw_valid,
  input  wire        texw_ready,
  output wire [18:0] texw_addr,
  output wire [63:0] texw_data,
  input  wire        mem_texw_lost,

  output wire        list_complete,
  output wire        complete_half,
  output wire [10:0] complete_base,
  output wire [9:0]  complete_count,
  input  wire        list_swapped_toggle,
  input  wire        swap_idle,
  input  wire        front_valid_render,
  output wire        back_half,

  input  wire        frame_start_toggle,
  input  wire        frame_report_toggle,
  input  wire        range_hit,
  input  wire [8:0]  range_line,
  input  wire        time_hit,
  input  wire [8:0]  time_line,

  input  wire [10:0] apply_base,
  input  wire [9:0]  apply_count,
  output wire [9:0]  log_count,
  input  wire [8:0]  log_raddr,
  output wire [32:0] log_rdata
);

  // Connect the serial clock side. The hold request is a clk_ctl register
  // that also resets the serial side asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  wire        hold;
  /* verilator lint_on SYNCASYNCNET */
  wire [10:0] list_commit;
  wire [7:0]  tex_commit;
  wire [6:0]  slot_commit;
  wire [10:0] list_read_gray;
  wire [7:0]  tex_read_gray;
  wire [31:0] read_data;

  wire        list_we;
  wire [9:0]  list_waddr;
  wire [31:0] list_wdata;
  wire        tex_we;
  wire [7:0]  tex_waddr;
  wire [64:0] tex_wdata;

  wire        transfer_toggle;
  wire [2:0]  end_command;
  wire        end_clean;
  wire [6:0]  end_words;
  wire        end_overrun;
  wire        write_toggle;
  wire [15:0] write_address;
  wire [23:0] write_data;
  wire        read_toggle;
  wire [15:0] read_address;

  host_qspi qspi (
    .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io_in),
    .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
    .hold(hold),
    .list_commit(list_commit), .tex_commit(tex_commit), .slot_commit(slot_commit),
    .list_read_gray(list_read_gray), .tex_read_gray(tex_read_gray), .read_data(read_data),
    .list_we(list_we), .list_waddr(list_waddr), .list_wdata(list_wdata),
    .tex_we(tex_we), .tex_waddr(tex_waddr), .tex_wdata(tex_wdata),
    .transfer_toggle(transfer_toggle), .end_command(end_command), .end_clean(end_clean),
    .end_words(end_words), .end_overrun(end_overrun),
    .write_toggle(write_toggle), .write_address(write_address), .write_data(write_data),
    .read_toggle(read_toggle), .read_address(read_address));

  // Store the upload FIFOs
  wire [9:0]  list_raddr;
  wire [31:0] list_rdata;
  wire [7:0]  tex_raddr;
  wire [64:0] tex_rdata;

  host_ram #(.WIDTH(32), .ADDR_BITS(10)) list_ram (
    .wr_clk(qspi_sclk), .we(list_we), .waddr(list_waddr), .wdata(list_wdata),
    .rd_clk(clk_ctl), .raddr(list_raddr), .rdata(list_rdata));

  host_ram #(.WIDTH(65), .ADDR_BITS(8)) tex_ram (
    .wr_clk(qspi_sclk), .we(tex_we), .waddr(tex_waddr), .wdata(tex_wdata),
    .rd_clk(clk_ctl), .raddr(tex_raddr), .rdata(tex_rdata));

  // Control the port in clk_ctl
  wire        list_commit_valid;
  wire [6:0]  list_commit_words;
  wire        list_begin;
  wire        list_end;
  wire        list_drop;
  wire        list_start_sent;
  wire        list_end_sent;
  wire [10:0] list_free;
  wire        tex_commit_valid;
  wire [5:0]  tex_commit_words;
  wire [7:0]  tex_free;

  wire        log_write_valid;
  wire [8:0]  log_write_address;
  wire [23:0] log_write_data;
  wire        log_discard;
  wire        log_overflow;
  wire        swap_event;
  wire        replay_busy;
  wire        complete_load;
  wire [8:0]  shadow_raddr;
  wire [23:0] shadow_rdata;

  host_ctl ctl (
    .clk_ctl(clk_ctl), .rst_ctl(rst_ctl), .rst_ctl_hard(rst_ctl_hard), .rst_mem_ctl(rst_mem_ctl),
    .rst_any_ctl(rst_any_ctl),
    .qspi_cs_n(qspi_cs_n), .hold(hold),
    .transfer_toggle(transfer_toggle), .end_command(end_command), .end_clean(end_clean),
    .end_words(end_words), .end_overrun(end_overrun),
    .write_toggle(write_toggle), .write_address(write_address), .write_data(write_data),
    .read_toggle(read_toggle), .read_address(read_address), .read_data(read_data),
    .list_commit_valid(list_commit_valid), .list_commit_words(list_commit_words),
    .list_begin(list_begin), .list_end(list_end), .list_drop(list_drop),
    .list_start_sent(list_start_sent), .list_end_sent(list_end_sent), .list_free(list_free),
    .tex_commit_valid(tex_commit_valid), .tex_commit_words(tex_commit_words), .tex_free(tex_free),
    .log_write_valid(log_write_valid), .log_write_address(log_write_address),
    .log_write_data(log_write_data), .log_discard(log_discard), .log_overflow(log_overflow),
    .swap_event(swap_event), .replay_busy(replay_busy),
    .shadow_raddr(shadow_raddr), .shadow_rdata(shadow_rdata),
    .frame_start_toggle(frame_start_toggle), .frame_report_toggle(frame_report_toggle),
    .range_hit(range_hit), .range_line(range_line), .time_hit(time_hit), .time_line(time_line),
    .list_swapped_toggle(list_swapped_toggle), .swap_idle(swap_idle), .front_valid_render(front_valid_render),
    .geom_parse_error(geom_parse_error), .geom_drained(geom_drained), .mem_texw_lost(mem_texw_lost),
    .host_rdy(host_rdy), .host_irq_n(host_irq_n), .soft_reset(soft_reset),
    .list_complete(list_complete), .complete_half(complete_half), .complete_load(complete_load),
    .back_half(back_half));

  host_list_reader list_reader (
    .clk(clk_ctl), .rst(rst_ctl),
    .commit_valid(list_commit_valid), .commit_words(list_commit_words),
    .begin_list(list_begin), .end_list(list_end), .drop_list(list_drop),
    .start_sent(list_start_sent), .end_sent(list_end_sent),
    .commit(list_commit), .read_gray(list_read_gray), .free(list_free),
    .ram_raddr(list_raddr), .ram_rdata(list_rdata),
    .list_valid(list_valid), .list_ready(list_ready), .list_kind(list_kind), .list_word(list_word));

  host_tex_reader tex_reader (
    .clk(clk_ctl), .rst(rst_ctl),
    .commit_valid(tex_commit_valid), .commit_words(tex_commit_words),
    .commit(tex_commit), .slot_commit(slot_commit), .read_gray(tex_read_gray), .free(tex_free),
    .ram_raddr(tex_raddr), .ram_rdata(tex_rdata),
    .texw_valid(texw_valid), .texw_ready(texw_ready), .texw_addr(texw_addr), .texw_data(texw_data));

  // Keep the pending-write log and the shadow of the displayed render state
  wire        log_we;
  wire [9:0]  log_addr;
  wire [32:0] log_wdata;
  wire [32:0] log_rdata_ctl;
  wire [9:0]  log_raddr_render;
  wire        shadow_we;
  wire [8:0]  shadow_waddr;
  wire [23:0] shadow_wdata;

  host_log_ctl log_ctl (
    .clk(clk_ctl), .rst(rst_ctl), .rst_hard(rst_ctl_hard),
    .write_valid(log_write_valid), .write_address(log_write_address), .write_data(log_write_data),
    .discard(log_discard), .complete_load(complete_load), .swap_event(swap_event),
    .apply_base(apply_base), .apply_count(apply_count),
    .overflow(log_overflow), .replay_busy(replay_busy),
    .complete_base(complete_base), .complete_count(complete_count),
    .ram_we(log_we), .ram_addr(log_addr), .ram_wdata(log_wdata), .ram_rdata(log_rdata_ctl),
    .shadow_we(shadow_we), .shadow_waddr(shadow_waddr), .shadow_wdata(shadow_wdata));

  host_log_render log_render (
    .apply_base(apply_base[9:0]), .apply_count(apply_count), .log_raddr(log_raddr),
    .log_count(log_count), .ram_raddr(log_raddr_render));

  host_log_ram log_ram (
    .clk_a(clk_ctl), .we_a(log_we), .addr_a(log_addr), .wdata_a(log_wdata), .rdata_a(log_rdata_ctl),
    .clk_b(clk_render), .addr_b(log_raddr_render), .rdata_b(log_rdata));

  // Store SHADOW_LEVEL exclusive-ORed with its reset value, so that the
  // zero RAM of configuration reads back 0x101010
  host_ram #(.WIDTH(24), .ADDR_BITS(9), .ZERO_INIT(1)) shadow_ram (
    .wr_clk(clk_ctl), .we(shadow_we), .waddr(shadow_waddr),
    .wdata(shadow_wdata ^ (shadow_waddr == 9'h005 ? 24'h101010 : 24'd0)),
    .rd_clk(clk_ctl), .raddr(shadow_raddr), .rdata(shadow_rdata));

endmodule
