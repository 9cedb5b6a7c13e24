#!/usr/bin/env python3
"""Seeded faults in copies of the memory unit, each of which the unit
testbench must catch."""

import pathlib
import shutil
import subprocess
import sys

MUTANTS = [
    ("arbiter by pipeline number only", "mem_texture.sv",
     [("{1'b0, head_valid[i], head_pair[8*j +: 8]}", "{1'b0, head_valid[i], 8'd0}"),
      ("{1'b0, head_valid[j], head_pair[8*i +: 8]}", "{1'b0, head_valid[j], 8'd0}")]),
    ("arbiter serves the highest pair", "mem_texture.sv",
     [("{1'b0, head_valid[i], head_pair[8*j +: 8]}", "{1'b0, head_valid[i], head_pair[8*i +: 8]}"),
      ("{1'b0, head_valid[j], head_pair[8*i +: 8]}", "{1'b0, head_valid[j], head_pair[8*j +: 8]}")]),
    ("texture write right after a read", "mem_texture.sv",
     "assign issue_write = write_due && !cmd_read;",
     "assign issue_write = write_due;"),
    ("host writes without spacing", "mem_texture.sv",
     "assign write_due = write_valid && write_spaced;",
     "assign write_due = write_valid;"),
    ("list read right after a write", "mem_list.sv",
     "assign turnaround = pick_write ? cmd_read : cmd_write;",
     "assign turnaround = pick_write ? cmd_read : 1'b0;"),
    ("texel data taken a cycle early", "mem_texture.sv",
     "assign return_valid = {4{read_stage[4]}} & (4'b0001 << pipe_stage[2*4 +: 2]);",
     "assign return_valid = {4{read_stage[3]}} & (4'b0001 << pipe_stage[2*3 +: 2]);"),
    ("texture write data a cycle early", "mem_texture.sv",
     "wdata_next       <= write_data_stage;",
     "wdata_next       <= cmd_wdata;"),
    ("tristate released a cycle early", "mem_list.sv",
     "tristate_next <= !write_stage;",
     "tristate_next <= !cmd_write;"),
    ("walker reads without credit", "mem_list.sv",
     "assign walk_ok    = walk_valid && walk_credit;",
     "assign walk_ok    = walk_valid;", ["-DMEM_TB_SMALL_RETURNS"]),
    ("lost report without words at risk", "mem_core.sv",
     "mem_texw_lost <= mem_rst_ctl && !mem_rst_seen && texw_pending != 6'd0;",
     "mem_texw_lost <= mem_rst_ctl && !mem_rst_seen;"),
    ("texel heads kept through a render reset", "mem_core.sv",
     ".clk(clk_mem), .rst(render_side_rst),\n        .fifo_empty(request_empty)",
     ".clk(clk_mem), .rst(rst_mem),\n        .fifo_empty(request_empty)"),
    ("texel port open while clk_mem is held", "mem_core.sv",
     "assign treq_ready[lane] = slice_ready && !render_port_rst;",
     "assign treq_ready[lane] = slice_ready;"),
    ("list writes done before they are performed", "mem_core.sv",
     "assign list_writes_done = handed_count == performed_ctl && !mem_rst_ctl;",
     "assign list_writes_done = !mem_rst_ctl;"),
]

COMMON = ["rtl/common/sync_bit.sv", "rtl/common/gray_encode.sv", "rtl/common/gray_decode.sv",
          "rtl/common/async_fifo.sv"]
UNIT = ["mem_slice.sv", "mem_pipe.sv", "mem_prefetch.sv", "mem_pads.sv",
        "mem_texture.sv", "mem_list.sv", "mem_core.sv", "memory.sv"]
TB = ["tb/unit/mem_tb.sv", "tb/models/nobl_sram.sv", "tb/unit/mem_board_delay.sv"]


def main():
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/mem/mutants")
    caught = 0
    missed = 0
    for index, (name, file_name, old, *rest) in enumerate(MUTANTS):
        edits = old if isinstance(old, list) else [(old, rest.pop(0))]
        defines = rest[0] if rest else []
        folder = build / f"m{index}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for unit_file in UNIT:
            text = pathlib.Path("rtl/mem", unit_file).read_text()
            if unit_file == file_name:
                if any(text.count(old_text) != 1 for old_text, _ in edits):
                    print(f"mem_mutants: '{name}' does not match {file_name} once")
                    missed += 1
                    break
                for old_text, new_text in edits:
                    text = text.replace(old_text, new_text)
            (folder / unit_file).write_text(text)
        else:
            print(f"mem_mutants: {name}: building")
            sources = TB + COMMON + [str(folder / f) for f in UNIT]
            build_log = folder / "build.log"
            with open(build_log, "w") as log:
                built = subprocess.run(
                    ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
                     "-Wno-fatal", "--top-module", "mem_tb", "-Mdir", str(folder / "obj"),
                     "-o", "mem_tb"] + defines + sources, stdout=log, stderr=subprocess.STDOUT)
            if built.returncode != 0:
                print(f"mem_mutants: {name}: does not build, see {build_log}")
                missed += 1
                continue
            run = subprocess.run([str(folder / "obj" / "mem_tb")], capture_output=True, text=True,
                                 timeout=600)
            (folder / "run.log").write_text(run.stdout + run.stderr)
            summary = [line for line in run.stdout.splitlines() if line.endswith(" failed")]
            first = next((line for line in run.stdout.splitlines() if "ERROR" in line or "FAILED" in line), "")
            # A run that stops on an assertion before its summary has caught the fault too
            if run.returncode != 0 and not (summary and summary[-1].endswith(" 0 failed")):
                caught += 1
                result = summary[-1] if summary else "stopped"
                print(f"mem_mutants: {name}: caught ({result}) {first.strip()}")
            else:
                missed += 1
                print(f"mem_mutants: {name}: MISSED ({summary[-1] if summary else 'no summary'})")
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
