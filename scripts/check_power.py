#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import re
import subprocess
import sys

CAP_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIB_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CELL_LIBS = ["asap7sc7p5t_AO_LVT_SS_nldm_*.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz",
             "asap7sc7p5t_OA_LVT_SS_nldm_*.lib.gz", "asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib.gz",
             "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_NAME = re.compile(r"_ASAP7_75t_(SL|L|R)$")

IDLE_BENCH = """`timescale 1ns/1ps

module power_idle_tb;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #1.37;
    forever #2.5 clk_reg = ~clk_reg;
  end

  wire rec0_ready, rec1_ready, idx_ready, drain_valid, drain_last, reg_ack;
  wire [5:0] drain_warp;
  wire [3:0] drain_offset;
  wire [7:0] drain_mask;
  wire [511:0] drain_data;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  kadina dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .rec0_valid(1'b0), .rec0_slot(10'd0), .rec0_size(2'd0), .rec0_data(256'd0), .rec0_ready(rec0_ready),
    .rec1_valid(1'b0), .rec1_slot(10'd0), .rec1_size(2'd0), .rec1_data(256'd0), .rec1_ready(rec1_ready),
    .idx_valid(1'b0), .idx_warp(6'd0), .idx_active(8'd0), .idx_slot(80'd0), .idx_size(16'd0), .idx_ready(idx_ready),
    .drain_valid(drain_valid), .drain_warp(drain_warp), .drain_offset(drain_offset), .drain_mask(drain_mask),
    .drain_last(drain_last), .drain_data(drain_data), .drain_ready(1'b1),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  initial begin
    #2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #20;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #{settle_ns};
    $dumpfile("{vcd}");
    $dumpvars(0, dut);
    #{window_ns};
    $finish;
  end

endmodule
"""

SUSTAINED_WRAPPER = """`timescale 1ns/1ps

module power_sustained_tb;

  kadina_tb bench ();

  initial begin
    $dumpfile("{vcd}");
    $dumpvars(0, bench.dut);
  end

endmodule
"""


# CELL MODELS FROM LIBERTY

def read_liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, argument))
                    if kind == "cell":
                        cell = {"pins": {}, "ff": None} if argument in wanted else None
                        if cell is not None:
                            cells[argument] = cell
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        cell["pins"][argument] = {}
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        cell["ff"] = {"kind": kind, "names": [name.strip().strip('"') for name in argument.split(",")]}
                    if text.endswith("}"):
                        stack.pop()
                    continue
                # A statetable closes on its last value line, so every brace outside a string counts.
                closes = re.sub(r'"[^"]*"', "", text).count("}")
                if closes:
                    del stack[len(stack) - closes:]
                    continue
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if not attribute or cell is None or len(stack) != 3:
                    continue
                kind, argument = stack[-1]
                key, value = attribute.group(1), attribute.group(2).strip()
                if kind == "pin" and key in ("direction", "function"):
                    cell["pins"][argument][key] = value
                elif kind in ("ff", "latch"):
                    cell["ff"][key] = value
    return cells


def verilog_expression(function):
    if "'" in function:
        raise ValueError(f"postfix negation in '{function}' is not handled")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\)\s+\(", ") & (", expression)


def cell_model(name, cell):
    ports = list(cell["pins"])
    lines = [f"module {name} ({', '.join(ports)});"]
    for port, pin in cell["pins"].items():
        lines.append(f"  {'output' if pin.get('direction') == 'output' else 'input'} {port};")

    flop = cell["ff"]
    if flop is not None:
        if flop["kind"] != "ff" or "clear" in flop or "preset" in flop:
            raise ValueError(f"{name}: only plain flip-flops are modelled here")
        state, state_bar = flop["names"]
        clock = flop["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!').strip()}) {state} <= {verilog_expression(flop['next_state'])};")

    for port, pin in cell["pins"].items():
        if pin.get("direction") == "output":
            if "function" not in pin:
                raise ValueError(f"{name}: output {port} has no function")
            lines.append(f"  assign {port} = {verilog_expression(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(netlist, target):
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s", netlist.read_text(), re.MULTILINE))

    # The project's own models of the clock gate and the reset flop are used as they are.
    project_models = (ROOT / "tb/models/asap7_cells.v").read_text()
    own = set(re.findall(r"^module\s+(\w+)", project_models, re.MULTILINE))

    paths = []
    for pattern in CELL_LIBS:
        paths.extend(sorted(LIB_DIR.glob(pattern)))
    if len(paths) < len(CELL_LIBS):
        raise ValueError(f"cell libraries missing in {LIB_DIR}")
    wanted = used - own
    cells = read_liberty_cells(paths, wanted)

    models = []
    for name in sorted(wanted):
        if PHYSICAL_ONLY.match(name):
            models.append(f"module {name} ();\nendmodule")
        elif name in cells:
            models.append(cell_model(name, cells[name]))
        else:
            raise ValueError(f"no Liberty cell for {name}")
    target.write_text("\n\n".join(models) + "\n")
    return len(used)


# NET NAMES
# Verilator leaves names that start with an underscore out of a trace, and --trace-underscore
# stops Verilator 5.046 with an internal error on the bench. The netlist nets (_NNN_) are
# therefore renamed in a copy and named back in the VCD header.

RENAMED = "trace_net_"


def rename_netlist(netlist, target):
    text = netlist.read_text()
    if RENAMED in text:
        raise ValueError(f"{netlist} already uses the prefix {RENAMED}")
    target.write_text(re.sub(r"(?<![\w\\$])_(\d+)_(?!\w)", rf"{RENAMED}\1_", text))


def restore_vcd_names(vcd):
    restored = vcd.with_suffix(".restored")
    with vcd.open() as source, restored.open("w") as target:
        for line in source:
            target.write(re.sub(rf"\b{RENAMED}(\d+)_", r"_\1_", line))
            if line.startswith("$enddefinitions"):
                break
        for block in iter(lambda: source.read(1 << 20), ""):
            target.write(block)
    restored.replace(vcd)


# SIMULATION

def simulate(name, top, sources, work, plusargs, verdict=None):
    build = work / f"obj_{name}"
    log = work / f"{name}_build.log"
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(build), "-o", "sim"] + [str(source) for source in sources]
    with log.open("w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"{name} bench does not build, see {log}")
    run_log = work / f"{name}_run.log"
    with run_log.open("w") as handle:
        result = subprocess.run([str(build / "sim")] + plusargs, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"{name} simulation failed, see {run_log}")
    if verdict is not None and not re.search(rf"^{verdict}$", run_log.read_text(), re.MULTILINE):
        raise RuntimeError(f"{name} bench did not end with {verdict}, see {run_log}")


# POWER

def standard_cell_power(odb, sdc, vcd, scope, work, name):
    log = work / f"{name}_power.log"
    environment = dict(os.environ, ODB=str(odb), SDC=str(sdc), VCD=str(vcd), SCOPE=scope,
                       FLOW_BUILD=str(work / "flow"))
    with log.open("w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/check_power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = log.read_text()
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)
        if match:
            rows[group] = float(match.group(4))
    if result.returncode != 0 or "Total" not in rows:
        raise RuntimeError(f"no power report for {name}, see {log}")
    rows["standard"] = rows["Total"] - rows.get("Macro", 0.0) - rows.get("Pad", 0.0)

    # Pins without activity get the default rate, which says nothing about the workload.
    from_vcd = re.search(r"^vcd\s+(\d+)", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.MULTILINE)
    if not from_vcd or not unannotated:
        raise RuntimeError(f"no activity annotation in {log}")
    annotated = int(from_vcd.group(1))
    total = annotated + int(unannotated.group(1))
    rows["annotated"] = 100.0 * annotated / max(total, 1)
    if rows["annotated"] < MIN_ANNOTATED_PCT:
        raise RuntimeError(f"{name}: only {rows['annotated']:.1f}% of {total} pins have activity from {vcd} "
                           f"(at least {MIN_ANNOTATED_PCT:.0f}%)")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints/func.sdc")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/power")
    parser.add_argument("--settle-ns", type=int, default=100)
    parser.add_argument("--window-ns", type=int, default=500)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    for path in (arguments.odb, arguments.netlist, arguments.sdc):
        if not path.is_file():
            print(f"POWER FAIL {path} not found")
            return 1

    idle_vcd = work / "idle.vcd"
    sustained_vcd = work / "sustained.vcd"
    try:
        models = work / "cells.v"
        count = write_cell_models(arguments.netlist, models)
        print(f"{count} cell types modelled from Liberty in {models}")
        netlist = work / "netlist.v"
        rename_netlist(arguments.netlist, netlist)
        common = [netlist, models, ROOT / "tb/models/asap7_cells.v",
                  ROOT / "tb/models/fakeram_256x128.v", ROOT / "tb/models/fakeram7_256x256.v"]

        idle_bench = work / "power_idle_tb.sv"
        idle_bench.write_text(IDLE_BENCH.replace("{settle_ns}", str(arguments.settle_ns))
                              .replace("{window_ns}", str(arguments.window_ns)).replace("{vcd}", str(idle_vcd)))
        simulate("idle", "power_idle_tb", common + [idle_bench], work, [])
        restore_vcd_names(idle_vcd)

        wrapper = work / "power_sustained_tb.sv"
        wrapper.write_text(SUSTAINED_WRAPPER.replace("{vcd}", str(sustained_vcd)))
        simulate("sustained", "power_sustained_tb", common + [ROOT / "tb/kadina_tb.sv", wrapper], work,
                 ["+test=sustained", "+period_ns=1"], verdict="BENCH PASS")
        restore_vcd_names(sustained_vcd)

        idle = standard_cell_power(arguments.odb.resolve(), arguments.sdc.resolve(), idle_vcd,
                                   "power_idle_tb/dut", work, "idle")
        sustained = standard_cell_power(arguments.odb.resolve(), arguments.sdc.resolve(), sustained_vcd,
                                        "power_sustained_tb/bench/dut", work, "sustained")
    except (RuntimeError, ValueError, OSError) as error:
        print(f"POWER FAIL {error}")
        return 1

    print(f"{'workload':10} {'sequential':>11} {'combinational':>14} {'clock':>9} {'std cells':>10} {'annotated':>10}")
    for name, rows in (("idle", idle), ("sustained", sustained)):
        print(f"{name:10} {1000 * rows.get('Sequential', 0):11.3f} {1000 * rows.get('Combinational', 0):14.3f} "
              f"{1000 * rows.get('Clock', 0):9.3f} {1000 * rows['standard']:10.3f} {rows['annotated']:9.1f}%")
    print("power in mW")

    if sustained["standard"] <= 0:
        print("POWER FAIL sustained standard-cell power is zero")
        return 1
    share = 100.0 * idle["standard"] / sustained["standard"]
    verdict = "PASS" if share <= CAP_PCT else "FAIL"
    print(f"POWER {verdict} idle is {share:.1f}% of sustained standard-cell power (cap {CAP_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
