#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import re
import subprocess
import sys
import time

CAP_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
THREADS = 4

# Sign-off measures power at the typical corner, and the full-load report comes from there, so the
# cap is judged at TT. The slow corner (100 C, where leakage is about nine times the typical
# corner's) is reported beside it.
JUDGED_CORNER = "TT"
CORNERS = ("TT", "SS")

# The ASAP7 flop power tables end at a 320 ps input slew, and OpenSTA extrapolates past it.
# An unbuffered clock net reaches tens of nanoseconds there, which turns into hundreds of mW.
MAX_CLOCK_SLEW_PS = 320.0

# Idle window, counted from time zero of the bench, which releases both resets by 43.2 ns.
IDLE_START_NS = 150
IDLE_END_NS = 650

SCOPE = "power_tb/bench/dut"
TRAFFIC_PORTS = ("rec0_valid", "rec1_valid", "idx_valid", "drain_valid")

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIB_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CELL_LIBS = [f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*" for vt in ("LVT", "SLVT")
             for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

POWER_BENCH = """`timescale 1ns/1ps

module power_tb;

  kadina_tb bench ();

  string vcd = "power.vcd";
  bit idle = 1'b0;
  bit dumping = 1'b0;
  real window_start = -1.0;
  real window_end = -1.0;
  int records = 0;
  int index_beats = 0;
  int drain_beats = 0;

  // IDLE
  // Every data and control input is held from time zero, so the bench keeps its clocks and
  // reset sequence but none of its stimulus reaches the netlist. The drain stays ready, so any
  // drain beat is counted.
  initial begin
    void'($value$plusargs("power_vcd=%s", vcd));
    idle = $test$plusargs("power_idle");
    if (idle) begin
      force bench.dut.rec0_valid = 1'b0;
      force bench.dut.rec0_slot = '0;
      force bench.dut.rec0_size = '0;
      force bench.dut.rec0_data = '0;
      force bench.dut.rec1_valid = 1'b0;
      force bench.dut.rec1_slot = '0;
      force bench.dut.rec1_size = '0;
      force bench.dut.rec1_data = '0;
      force bench.dut.idx_valid = 1'b0;
      force bench.dut.idx_warp = '0;
      force bench.dut.idx_active = '0;
      force bench.dut.idx_slot = '0;
      force bench.dut.idx_size = '0;
      force bench.dut.drain_ready = 1'b1;
      force bench.dut.reg_req = 1'b0;
      force bench.dut.reg_write = 1'b0;
      force bench.dut.reg_addr = '0;
      force bench.dut.reg_wdata = '0;
      force bench.dut.scan_en = 1'b0;
      force bench.dut.scan_in = '0;
      #({idle_start});
      window_start = $realtime;
      dumping = 1'b1;
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
      #({idle_end} - {idle_start});
      window_end = $realtime;
      $finish;
    end
  end

  // SUSTAINED
  // The window opens at the first record taken after reset and closes one period after the last drain beat.
  always @(posedge bench.clk_core) begin
    if (!idle && !dumping && ((bench.dut.rec0_valid && bench.dut.rec0_ready) || (bench.dut.rec1_valid && bench.dut.rec1_ready))) begin
      window_start = $realtime;
      dumping = 1'b1;
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
    end
    if (dumping) begin
      records += (bench.dut.rec0_valid && bench.dut.rec0_ready) + (bench.dut.rec1_valid && bench.dut.rec1_ready);
      index_beats += bench.dut.idx_valid && bench.dut.idx_ready;
      if (bench.dut.drain_valid && bench.dut.drain_ready) begin
        drain_beats++;
        if (!idle)
          window_end = $realtime + bench.period_ns;
      end
    end
  end

  final $display("POWER WINDOW %0.0f %0.0f records %0d index %0d drain %0d",
                 1000.0 * window_start, 1000.0 * window_end, records, index_beats, drain_beats);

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


# ACTIVITY WINDOW
# Verilator writes the dump from the $dumpvars call to $finish. The copy starts its time at the
# window start and stops at the window end, so that OpenSTA divides the toggles by the window alone.

def cut_vcd(source_path, target_path, start_ps, end_ps):
    unknown = 0
    last = None
    with source_path.open() as source, target_path.open("w") as target:
        for line in source:
            target.write(line)
            if line.startswith("$enddefinitions"):
                break
        for line in source:
            if line.startswith("#"):
                stamp = int(line[1:])
                if stamp > end_ps:
                    break
                last = max(stamp - start_ps, 0)
                target.write(f"#{last}\n")
                continue
            # The bench's real-valued variables (window and period figures) carry no activity of the
            # design, and OpenROAD's read_vcd stopped on their changes with 'stoll' once the routed
            # netlist of run R10 was loaded, so the copy leaves them out.
            if line[0] in "rR":
                continue
            if line[0] in "xXzZ" or (line[0] in "bB" and re.search(r"[xXzZ]", line.split()[0])):
                unknown += 1
            target.write(line)
        if last is None:
            raise RuntimeError(f"{source_path} holds no value change")
        if last < end_ps - start_ps:
            target.write(f"#{end_ps - start_ps}\n")
    source_path.unlink()
    return unknown


# SIMULATION

def build_bench(netlist, work):
    models = work / "cells.v"
    count = write_cell_models(netlist, models)
    print(f"{count} cell types, models from Liberty in {models}")

    bench = work / "power_tb.sv"
    bench.write_text(POWER_BENCH.replace("{idle_start}", str(IDLE_START_NS))
                     .replace("{idle_end}", str(IDLE_END_NS)))

    # Gate wire elimination is off because with it Verilator 5.046 stops in V3Localize on the fork
    # in run_reset_min of the traced bench. The netlist nets (_NNN_) are traced only with
    # --trace-underscore. The C++ is compiled at -O0, which takes a fraction of the default time
    # and still runs the short workloads in seconds.
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-fno-gate", "-j", str(THREADS),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "--top-module", "power_tb", "-Mdir", str(build), "-o", "sim",
               str(netlist.resolve()), str(models), str(ROOT / "tb/models/asap7_cells.v"),
               str(ROOT / "tb/models/fakeram_256x128.v"), str(ROOT / "tb/models/fakeram7_256x256.v"),
               str(ROOT / "tb/kadina_tb.sv"), str(bench)]
    log = work / "build.log"
    with log.open("w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"power bench does not build, see {log}")
    return build / "sim"


def run_bench(binary, work, name, plusargs):
    raw = work / f"{name}_raw.vcd"
    log = work / f"{name}_run.log"
    with log.open("w") as handle:
        result = subprocess.run([str(binary), "+test=sustained", "+period_ns=1", f"+power_vcd={raw}"] + plusargs,
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text()
    if result.returncode != 0:
        raise RuntimeError(f"{name} simulation failed, see {log}")
    window = re.search(r"^POWER WINDOW (-?\d+) (-?\d+) records (\d+) index (\d+) drain (\d+)$", text, re.MULTILINE)
    if not window:
        raise RuntimeError(f"{name} simulation gave no window, see {log}")
    start, end, records, index_beats, drain_beats = (int(value) for value in window.groups())
    if start < 0 or end <= start:
        raise RuntimeError(f"{name} simulation has no activity window ({start} to {end} ps), see {log}")
    if name == "sustained":
        if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
            raise RuntimeError(f"sustained bench did not end with BENCH PASS, see {log}")
        # every transfer of the run must fall inside the window
        summary = re.search(r"^sustained: (\d+) records, (\d+) index beats, \d+ warps, (\d+) drain beats", text,
                            re.MULTILINE)
        if not summary:
            raise RuntimeError(f"no transfer counts from the sustained bench, see {log}")
        expected = tuple(int(value) for value in summary.groups())
        if min(expected) == 0 or (records, index_beats, drain_beats) != expected:
            raise RuntimeError(f"sustained window holds {records} records, {index_beats} index beats and "
                               f"{drain_beats} drain beats against {expected[0]}, {expected[1]} and {expected[2]} "
                               f"in the bench, see {log}")
    elif records or index_beats or drain_beats or re.search(r"^BENCH FAIL", text, re.MULTILINE):
        raise RuntimeError(f"idle window is not quiet ({records} records, {index_beats} index beats, "
                           f"{drain_beats} drain beats), see {log}")

    vcd = work / f"{name}.vcd"
    unknown = cut_vcd(raw, vcd, start, end)
    if unknown:
        raise RuntimeError(f"{name} activity holds {unknown} unknown values, see {vcd}")
    print(f"{name}: window {start / 1000:.1f} to {end / 1000:.1f} ns, {records} records, "
          f"{index_beats} index beats, {drain_beats} drain beats")
    return vcd


# POWER

def start_power(odb, sdc, spef, vcd, work, name, corner):
    # The four reports (two workloads at two corners) run side by side on a thread each. The idle
    # report at the judged corner also writes each cell's power for the breakdown.
    instances = work / f"{name}_instances.txt" if name == "idle" and corner == JUDGED_CORNER else ""
    environment = dict(os.environ, ODB=str(odb), SDC=str(sdc), SPEF=str(spef or ""), VCD=str(vcd), SCOPE=SCOPE,
                       FLOW_BUILD=str(work / "flow" / corner), THREADS=str(THREADS // len(CORNERS) // 2 or 1),
                       CORNER=corner, INSTANCES=str(instances))
    with (work / f"{name}_{corner}_power.log").open("w") as handle:
        return subprocess.Popen(["openroad", "-no_init", "-threads", str(THREADS // len(CORNERS) // 2 or 1), "-exit",
                                 str(ROOT / "scripts/check_power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)


def read_power(process, vcd, work, name, corner):
    log = work / f"{name}_{corner}_power.log"
    if process.wait() != 0:
        raise RuntimeError(f"OpenROAD failed on the {name} activity at {corner}, see {log}")
    text = log.read_text()
    if not re.search(rf"^power_corner {corner}$", text, re.MULTILINE):
        raise RuntimeError(f"no power_corner {corner} line in {log}")

    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)
        if match:
            rows[group] = float(match.group(4))
    if "Total" not in rows:
        raise RuntimeError(f"no power report for {name}, see {log}")
    rows["standard"] = rows["Total"] - rows.get("Macro", 0.0) - rows.get("Pad", 0.0)

    figures = {}
    for key in ("vcd", "unannotated", "clock_tree_buffers", "worst_clock_slew_ps"):
        match = re.search(rf"^{key}\s+(\S+)", text, re.MULTILINE)
        if not match:
            raise RuntimeError(f"no {key} figure in {log}")
        figures[key] = float(match.group(1))
    rows["tree"] = int(figures["clock_tree_buffers"])
    rows["slew"] = figures["worst_clock_slew_ps"]

    # Pins without activity get the default rate, which says nothing about the workload.
    annotated = figures["vcd"]
    total = annotated + figures["unannotated"]
    rows["annotated"] = 100.0 * annotated / max(total, 1)
    if rows["annotated"] < MIN_ANNOTATED_PCT:
        raise RuntimeError(f"{name}: only {rows['annotated']:.1f}% of {total:.0f} pins have activity from {vcd} "
                           f"(at least {MIN_ANNOTATED_PCT:.0f}%)")

    traffic = {}
    for port in TRAFFIC_PORTS:
        match = re.search(rf"^port_activity {port} (\S+) \S+ (\w+)", text, re.MULTILINE)
        if not match or match.group(2) != "vcd":
            raise RuntimeError(f"{name}: port {port} has no activity from {vcd}, see {log}")
        traffic[port] = float(match.group(1))
    if name == "sustained" and min(traffic.values()) == 0:
        quiet = " ".join(port for port, density in traffic.items() if density == 0)
        raise RuntimeError(f"sustained activity in {vcd} shows no traffic on {quiet}")
    if name == "idle" and max(traffic.values()) > 0:
        busy = " ".join(port for port, density in traffic.items() if density > 0)
        raise RuntimeError(f"idle activity in {vcd} shows traffic on {busy}")
    return rows


# IDLE BREAKDOWN
# The idle figure is split by where it goes: the clock tree by the net each buffer serves (the
# builder names its buffers clkbuf_<level>_..._<root>), the tree's balancing delay buffers, the
# leaf and macro clock buffers of the tree stage, and every other cell by its unit.
INSTANCE_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
TREE_GROUPS = ((re.compile(r"^clkbuf_\d+_\d+(?:_\d+|__leaf)_(.*)$"), "clock tree of {}"),
               (re.compile(r"^clkbuf_\d+_(?:\d+__f_)?(.*)$"), "clock tree of {}"),
               (re.compile(r"^clkbuf_leaf_\d+_(.*)$"), "clock tree of {}"),
               (re.compile(r"^delaybuf_\d+_(.*)$"), "balancing delay buffers on {}"),
               (re.compile(r"^(clock_leaf|macro_clock|early_clock)_buffer_\d+$"), "{} buffers"),
               (re.compile(r"^(clkload)\d+$"), "{} cells of the tree"))


def idle_breakdown(path):
    dynamic = {}
    leakage = {}
    rows = 0
    for line in path.read_text().splitlines():
        fields = INSTANCE_ROW.match(line)
        if not fields:
            continue
        try:
            internal, switching, leak = (float(fields.group(index)) for index in (1, 2, 3))
        except ValueError:
            continue
        name = fields.group(5).replace("\\", "")
        rows += 1
        if name.endswith(".macro"):
            continue
        group = None
        for pattern, label in TREE_GROUPS:
            match = pattern.match(name)
            if match:
                group = label.format(re.sub(r"\[\d+\]", "[*]", match.group(1)))
                break
        if group is None:
            group = f"cells of {name.split('.')[0]}" if name.startswith("u_") else "cells at the top level"
        dynamic[group] = dynamic.get(group, 0.0) + internal + switching
        leakage[group] = leakage.get(group, 0.0) + leak
    if rows == 0:
        raise RuntimeError(f"no instance rows in {path}")
    return dynamic, leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints/func.sdc")
    parser.add_argument("--spef", type=pathlib.Path, help="default: the .spef beside the database, if any")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/power")
    parser.add_argument("--idle-vcd", type=pathlib.Path, help="use this idle activity instead of simulating")
    parser.add_argument("--sustained-vcd", type=pathlib.Path, help="use this sustained activity instead of simulating")
    parser.add_argument("--estimate", action="store_true",
                        help="accept a database without clock tree or extracted parasitics")
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    spef = arguments.spef
    if spef is None and arguments.odb.with_suffix(".spef").is_file():
        spef = arguments.odb.with_suffix(".spef")
    inputs = [arguments.odb, arguments.netlist, arguments.sdc, spef, arguments.idle_vcd, arguments.sustained_vcd]
    for path in inputs:
        if path is not None and not path.is_file():
            print(f"POWER FAIL {path} not found")
            return 1
    if spef is None and not arguments.estimate:
        print(f"POWER FAIL no extracted parasitics for {arguments.odb} (give --spef, or --estimate for placement wires)")
        return 1

    try:
        vcds = {"idle": arguments.idle_vcd, "sustained": arguments.sustained_vcd}
        if None in vcds.values():
            binary = build_bench(arguments.netlist, work)
            print(f"bench built in {time.monotonic() - started:.0f} s")
            if vcds["idle"] is None:
                vcds["idle"] = run_bench(binary, work, "idle", ["+power_idle"])
            if vcds["sustained"] is None:
                vcds["sustained"] = run_bench(binary, work, "sustained", [])
        simulated = time.monotonic()

        processes = {(name, corner): start_power(arguments.odb.resolve(), arguments.sdc.resolve(),
                                                 spef.resolve() if spef else None, vcd.resolve(), work, name, corner)
                     for corner in CORNERS for name, vcd in vcds.items()}
        try:
            power = {key: read_power(process, vcds[key[0]], work, *key) for key, process in processes.items()}
        finally:
            for process in processes.values():
                if process.poll() is None:
                    process.kill()
                    process.wait()
    except (RuntimeError, ValueError, OSError) as error:
        print(f"POWER FAIL {error}")
        return 1
    finished = time.monotonic()

    print(f"{'workload':10} {'corner':6} {'sequential':>11} {'combinational':>14} {'clock':>9} {'std cells':>10} "
          f"{'annotated':>10}")
    for (name, corner), rows in power.items():
        print(f"{name:10} {corner:6} {1000 * rows.get('Sequential', 0):11.3f} {1000 * rows.get('Combinational', 0):14.3f} "
              f"{1000 * rows.get('Clock', 0):9.3f} {1000 * rows['standard']:10.3f} {rows['annotated']:9.1f}%")
    print("power in mW")

    try:
        dynamic, leakage = idle_breakdown(work / "idle_instances.txt")
    except (RuntimeError, OSError) as error:
        print(f"POWER FAIL {error}")
        return 1
    print(f"idle at {JUDGED_CORNER}: dynamic {1000 * sum(dynamic.values()):.3f} mW, "
          f"leakage {1000 * sum(leakage.values()):.3f} mW; largest dynamic shares:")
    for group, value in sorted(dynamic.items(), key=lambda item: -item[1])[:10]:
        print(f"  {1000 * value:7.3f} mW  {group}")

    tree = power[("idle", JUDGED_CORNER)]["tree"]
    slew = max(rows["slew"] for rows in power.values())
    clocks = f"worst register clock slew {slew:.0f} ps" if tree else "clocks ideal"
    print(f"{tree} clock tree buffers, {clocks}, parasitics {'from ' + str(spef) if spef else 'estimated from placement'}")
    print(f"time: simulation {simulated - started:.0f} s, power {finished - simulated:.0f} s")

    notes = []
    if tree == 0:
        notes.append("no clock tree, clocks ideal")
    if spef is None:
        notes.append("placement wire estimates")
    if tree == 0 and not arguments.estimate:
        print(f"POWER FAIL {arguments.odb} has no clock tree, and the idle cap counts the tree")
        return 1
    if tree > 0 and slew > MAX_CLOCK_SLEW_PS:
        print(f"POWER FAIL register clock slew {slew:.0f} ps is past the {MAX_CLOCK_SLEW_PS:.0f} ps "
              f"of the Liberty power tables")
        return 1

    shares = {}
    for corner in CORNERS:
        idle = 1000 * power[("idle", corner)]["standard"]
        sustained = 1000 * power[("sustained", corner)]["standard"]
        if sustained <= 0:
            print(f"POWER FAIL sustained standard-cell power at {corner} is zero")
            return 1
        shares[corner] = (idle, sustained, 100.0 * idle / sustained)
    for corner in CORNERS:
        if corner != JUDGED_CORNER:
            idle, sustained, share = shares[corner]
            print(f"at {corner}, not judged: idle {idle:.2f} mW, sustained {sustained:.2f} mW, ratio {share:.1f}% "
                  f"({'within' if share <= CAP_PCT else 'over'} the cap)")
    idle, sustained, share = shares[JUDGED_CORNER]
    verdict = "PASS" if share <= CAP_PCT else "FAIL"
    basis = f" ({', '.join(notes)})" if notes else ""
    print(f"POWER {verdict} at {JUDGED_CORNER}: idle {idle:.2f} mW, sustained {sustained:.2f} mW, ratio {share:.1f}% "
          f"(cap {CAP_PCT:.0f}%){basis}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
