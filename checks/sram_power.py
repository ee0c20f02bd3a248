#!/usr/bin/env python3
"""Launch-buffer SRAM power at full rate"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

CHECKS = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(CHECKS)

CELL = "fakeregfile_128x64"
CLOCK_PINS = ["rclk", "wclk"]
SIGNAL_PINS = ["ren_in", "raddr_in", "wen_in", "waddr_in", "wdata_in", "wmask_in"]
COUNT_KEYS = [f"{pin}_{edge}" for pin in CLOCK_PINS for edge in ("rise", "fall")] + ["reads", "writes"] + \
    [f"{pin}_{edge}" for pin in SIGNAL_PINS for edge in ("rise", "fall")]

# The counters are bound into the bench at build time only. Signal pins are sampled once a
# cycle at the falling edge of core_clk, so a pin counts its settled transitions and no glitch.
MONITOR = """\
// SRAM pin activity
module sram_pin_activity (
  input logic        rclk,
  input logic        wclk,
  input logic        ren_in,
  input logic        wen_in,
  input logic [6:0]  raddr_in,
  input logic [6:0]  waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);
  timeunit 1ns;
  timeprecision 1ps;

  longint rclk_rise = 0, rclk_fall = 0, wclk_rise = 0, wclk_fall = 0, reads = 0, writes = 0;
  longint pin_rise [6] = '{default: 0};
  longint pin_fall [6] = '{default: 0};
  logic ren_sampled = 1'b0;
  logic wen_sampled = 1'b0;
  logic [143:0] pins_last = '0;
  logic [143:0] pins;

  assign pins = {wmask_in, wdata_in, waddr_in, wen_in, raddr_in, ren_in};

  // Count clock edges, and operations with the enable that stood before the edge
  always @(posedge rclk) begin
    rclk_rise++;
    if (ren_sampled) reads++;
  end
  always @(negedge rclk) rclk_fall++;
  always @(posedge wclk) begin
    wclk_rise++;
    if (wen_sampled) writes++;
  end
  always @(negedge wclk) wclk_fall++;

  // Count settled transitions of each pin group
  always @(negedge wlp_tb.core_clk) begin
    logic [143:0] rising;
    logic [143:0] falling;
    rising = pins & ~pins_last;
    falling = ~pins & pins_last;
    pin_rise[0] += $countones(rising[0]);
    pin_fall[0] += $countones(falling[0]);
    pin_rise[1] += $countones(rising[7:1]);
    pin_fall[1] += $countones(falling[7:1]);
    pin_rise[2] += $countones(rising[8]);
    pin_fall[2] += $countones(falling[8]);
    pin_rise[3] += $countones(rising[15:9]);
    pin_fall[3] += $countones(falling[15:9]);
    pin_rise[4] += $countones(rising[79:16]);
    pin_fall[4] += $countones(falling[79:16]);
    pin_rise[5] += $countones(rising[143:80]);
    pin_fall[5] += $countones(falling[143:80]);
    pins_last = pins;
    ren_sampled = ren_in;
    wen_sampled = wen_in;
    #0.1;
    $display("SRAM_PINS %0.3f %m rclk %0d %0d wclk %0d %0d reads %0d writes %0d ren_in %0d %0d raddr_in %0d %0d wen_in %0d %0d waddr_in %0d %0d wdata_in %0d %0d wmask_in %0d %0d",
             $realtime, rclk_rise, rclk_fall, wclk_rise, wclk_fall, reads, writes, pin_rise[0], pin_fall[0],
             pin_rise[1], pin_fall[1], pin_rise[2], pin_fall[2], pin_rise[3], pin_fall[3], pin_rise[4], pin_fall[4],
             pin_rise[5], pin_fall[5]);
  end
endmodule

// Bench time, cycles and launches
module sram_bench_activity;
  timeunit 1ns;
  timeprecision 1ps;

  longint cycles = 0;

  always @(posedge wlp_tb.core_clk) cycles++;

  always @(negedge wlp_tb.core_clk) begin
    #0.1;
    $display("SRAM_BENCH %0.3f cycles %0d records %0d last_launch %0.3f", $realtime, cycles,
             wlp_tb.launched_records, wlp_tb.last_launch_time);
  end
endmodule

bind fakeregfile_128x64 sram_pin_activity u_sram_pin_activity (.*);
bind wlp_tb sram_bench_activity u_sram_bench_activity ();
"""


class CannotRun(Exception):
    pass


def progress(text):
    print(f"sram_power: {text}", flush=True)


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_group(tokens, position):
    """Read the statements of one group up to its closing brace"""
    group = {"attributes": {}, "complex": {}, "groups": []}
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            group["attributes"][name] = " ".join(value)
            position += 1
        elif following == "(":
            arguments = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = liberty_group(tokens, position + 1)
                child["type"] = name
                child["name"] = arguments[0] if arguments else ""
                group["groups"].append(child)
                position += 1
            else:
                group["complex"].setdefault(name, []).append(arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise CannotRun(f"unparsed Liberty statement at '{name} {following}'")
    return group, position


def read_liberty(path):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"no Liberty file '{path}'")
    with open(path) as stream:
        tokens = liberty_tokens(stream.read())
    if tokens[:2] != ["library", "("] or "{" not in tokens[:6]:
        raise CannotRun(f"{path} does not begin with a library group")
    start = tokens.index("{") + 1
    library, position = liberty_group(tokens, start)
    if position >= len(tokens) or tokens[position] != "}":
        raise CannotRun(f"{path}: the library group is not closed")
    library["name"] = tokens[2].strip('"')
    return library


def unit_scale(text, units):
    found = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not found or found.group(2).lower() not in units:
        raise CannotRun(f"unknown Liberty unit '{text}'")
    return float(found.group(1)) * units[found.group(2).lower()]


def table_energy(group, kind, where):
    """The one energy of a flat power table, in Liberty units"""
    tables = [child for child in group["groups"] if child["type"] == kind]
    if len(tables) != 1 or "values" not in tables[0]["complex"]:
        raise CannotRun(f"{where} has no single {kind} table")
    values = {float(number) for row in tables[0]["complex"]["values"] for entry in row for number in entry.split(",")
              if number.strip()}
    if len(values) != 1:
        raise CannotRun(f"{where} {kind} depends on slew ({sorted(values)}), which this check does not model")
    return values.pop()


def sram_energies(path, cell_name):
    """Energy per rising and falling transition of each pin (pJ), leakage (mW) and the corner"""
    library = read_liberty(path)
    attributes = library["attributes"]
    if "capacitive_load_unit" not in library["complex"] or "voltage_unit" not in attributes:
        raise CannotRun(f"{path} states no capacitive_load_unit or voltage_unit")
    load = library["complex"]["capacitive_load_unit"][0]
    farads = float(load[0]) * {"ff": 1e-15, "pf": 1e-12}[load[1].lower()]
    volts = unit_scale(attributes["voltage_unit"], {"v": 1.0, "mv": 1e-3})
    energy_pj = farads * volts * volts / 1e-12
    leakage_mw = unit_scale(attributes.get("leakage_power_unit", ""), {"nw": 1e-6, "uw": 1e-3, "mw": 1.0})

    cells = [group for group in library["groups"] if group["type"] == "cell" and group["name"] == cell_name]
    if len(cells) != 1:
        raise CannotRun(f"{path} has no cell {cell_name}")
    cell = cells[0]
    if "cell_leakage_power" not in cell["attributes"]:
        raise CannotRun(f"{cell_name} has no cell_leakage_power")

    # Read each pin's energy on a rising and a falling transition
    pins = {}
    for group in cell["groups"]:
        if group["type"] not in ("pin", "bus"):
            continue
        powers = [child for child in group["groups"] if child["type"] == "internal_power"]
        if not powers:
            continue
        where = f"{cell_name}/{group['name']}"
        rises = {table_energy(power, "rise_power", where) for power in powers}
        falls = {table_energy(power, "fall_power", where) for power in powers}
        if len(rises) != 1 or len(falls) != 1:
            raise CannotRun(f"{where} has conditional energies that differ, which this check does not model")
        pins[group["name"]] = (rises.pop() * energy_pj, falls.pop() * energy_pj)
    for pin in CLOCK_PINS + SIGNAL_PINS:
        if pin not in pins:
            raise CannotRun(f"{cell_name}/{pin} has no internal_power")

    conditions = [group for group in library["groups"] if group["type"] == "operating_conditions"]
    corner = attributes.get("default_operating_conditions", conditions[0]["name"] if conditions else "unnamed")
    voltage = attributes.get("nom_voltage", "?")
    temperature = attributes.get("nom_temperature", "?")
    return {
        "pins": pins,
        "leakage_mw": float(cell["attributes"]["cell_leakage_power"]) * leakage_mw,
        "corner": f"{library['name']}, corner {corner}, {float(voltage):g} V, {float(temperature):g} C",
        "corners": len(conditions),
    }


# Activity

def bench_settings(design_path):
    with open(os.path.join(PROJECT, design_path)) as stream:
        design = json.load(stream)
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if "workload" in entry]
    if not workload:
        raise CannotRun(f"{design_path} has no workload run")
    return design, bench, workload[0].split(), float(design["clocks"][0]["period_ns"])


def simulate(design_path, config_path, work):
    """Build the bench with the counters bound in, run the workload and return its output"""
    design, bench, plusargs, period = bench_settings(design_path)
    with open(os.path.join(PROJECT, config_path), "rb") as stream:
        config = tomllib.load(stream)
    models = [path for macro in config.get("macro", []) if macro.get("name") == CELL for path in macro.get("model", [])]
    if not models:
        raise CannotRun(f"{config_path} gives no model of {CELL}")

    os.makedirs(work, exist_ok=True)
    monitor = os.path.join(work, "sram_activity.sv")
    with open(monitor, "w") as stream:
        stream.write(MONITOR)

    # Build the bench with the counters bound to every SRAM instance
    files = [os.path.join(PROJECT, path) for path in models + design["files"] + bench["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2", "--Mdir", os.path.join(work, "obj"),
               "--top-module", bench["top"], "-o", "bench", *files, monitor]
    progress(f"building the bench with Verilator in {work}")
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CannotRun(f"Verilator failed, see {os.path.join(work, 'build.log')}")

    # Run the workload at the stated period
    arguments = plusargs + [f"+period_ns={period:g}"]
    progress(f"running {' '.join(arguments)}")
    result = subprocess.run([os.path.join(work, "obj", "bench"), *arguments], cwd=PROJECT,
                            capture_output=True, text=True, timeout=600)
    with open(os.path.join(work, "workload.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"the workload run exited with {result.returncode}")
    return result.stdout.splitlines(), period


def parse_pins(fields):
    counts = {}
    position = 0
    while position < len(fields):
        if fields[position] in ("reads", "writes"):
            counts[fields[position]] = int(fields[position + 1])
            position += 2
        else:
            counts[fields[position] + "_rise"] = int(fields[position + 1])
            counts[fields[position] + "_fall"] = int(fields[position + 2])
            position += 3
    return counts


def window_activity(lines, period):
    """Counts per SRAM over the workload's measurement window"""
    bench_lines = [line for line in lines if not line.startswith(("SRAM_PINS", "SRAM_BENCH"))]
    if not any(line.strip() == "BENCH PASS" for line in bench_lines):
        raise CannotRun("the workload run did not pass")
    stated = [re.search(r"core_clk period ([0-9.]+) ns", line) for line in bench_lines]
    stated = [found for found in stated if found]
    if not stated or abs(float(stated[0].group(1)) - period) > 1e-6:
        raise CannotRun("the bench does not state the core_clk period that was asked")

    # Collect the counter samples, taken a half cycle after each rising edge
    samples = {}
    ending = None
    measured = None
    for line in lines:
        fields = line.split()
        if line.startswith("SRAM_BENCH"):
            if len(fields) != 8:
                raise CannotRun(f"unparsed line '{line}'")
            time = fields[1]
            samples.setdefault(time, {"instances": {}})
            samples[time].update(time=float(time), cycles=int(fields[3]), records=int(fields[5]),
                                 last_launch=float(fields[7]))
            if measured and ending is None:
                ending = time
        elif line.startswith("SRAM_PINS"):
            if len(fields) != 7 + 3 * (len(CLOCK_PINS) + len(SIGNAL_PINS)):
                raise CannotRun(f"unparsed line '{line}'")
            instance = fields[2].split(".u_sram_pin_activity")[0]
            samples.setdefault(fields[1], {"instances": {}})["instances"][instance] = parse_pins(fields[3:])
        else:
            found = re.match(r"workload: (\d+) records over (\d+) core cycles", line)
            if found:
                measured = (int(found.group(1)), int(found.group(2)))
    if measured is None:
        raise CannotRun("the workload run printed no measurement window")
    if ending is None:
        raise CannotRun("no counter sample follows the measurement window")

    # The window runs from a launch to a launch over the cycles that the bench states. Each end
    # takes the first sample after its launch, so both ends count the launch's own edge.
    records, cycles = measured
    end_time = samples[ending]["last_launch"]
    start_time = end_time - cycles * period
    timed = sorted((sample for sample in samples.values() if "time" in sample), key=lambda sample: sample["time"])
    start = next((sample for sample in timed if sample["time"] > start_time), None)
    end = next((sample for sample in timed if sample["time"] > end_time), None)
    if start is None or abs(start["last_launch"] - start_time) > 0.002:
        raise CannotRun(f"no launch at the window's start ({start_time:.3f} ns)")
    if end is None:
        raise CannotRun("no counter sample after the window's last launch")
    if end["cycles"] - start["cycles"] != cycles or end["records"] - start["records"] != records:
        raise CannotRun(f"the counters' window ({end['records'] - start['records']} records over "
                        f"{end['cycles'] - start['cycles']} cycles) is not the bench's ({records} over {cycles})")
    if not end["instances"] or set(end["instances"]) != set(start["instances"]):
        raise CannotRun("the SRAM instances differ between the window's ends")

    activity = {"period_ns": period, "cycles": cycles, "records": records,
                "window_ns": (start_time, end_time), "instances": {}}
    for instance, counts in end["instances"].items():
        activity["instances"][instance] = {key: value - start["instances"][instance][key] for key, value in counts.items()}
    return activity


def write_activity(activity, path):
    with open(path, "w") as stream:
        stream.write("# SRAM pin activity over the workload's measurement window, written by checks/sram_power.py\n")
        stream.write(f"period_ns {activity['period_ns']:g}\n")
        stream.write(f"cycles {activity['cycles']}\n")
        stream.write(f"records {activity['records']}\n")
        stream.write(f"window_ns {activity['window_ns'][0]:.3f} {activity['window_ns'][1]:.3f}\n")
        for instance, counts in sorted(activity["instances"].items()):
            stream.write(f"sram {instance} " + " ".join(f"{key} {counts[key]}" for key in COUNT_KEYS) + "\n")


def read_activity(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no activity file {path}")
    activity = {"instances": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "period_ns" and len(fields) == 2:
                    activity["period_ns"] = float(fields[1])
                elif fields[0] in ("cycles", "records") and len(fields) == 2:
                    activity[fields[0]] = int(fields[1])
                elif fields[0] == "window_ns" and len(fields) == 3:
                    activity["window_ns"] = (float(fields[1]), float(fields[2]))
                elif fields[0] == "sram" and len(fields) == 2 + 2 * len(COUNT_KEYS):
                    counts = dict(zip(fields[2::2], (int(value) for value in fields[3::2])))
                    if sorted(counts) != sorted(COUNT_KEYS):
                        raise ValueError("wrong counters")
                    activity["instances"][fields[1]] = counts
                else:
                    raise ValueError("unknown line")
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line '{line.strip()}'")
    for key in ("period_ns", "cycles", "records", "window_ns"):
        if key not in activity:
            raise CannotRun(f"{path} gives no {key}")
    if not activity["instances"] or activity["cycles"] <= 0:
        raise CannotRun(f"{path} has no SRAM or no cycles")
    return activity


# Power

def bank_label(instance):
    found = re.search(r"g_bank\[(\d+)\]", instance)
    return found.group(1) if found else instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--limits", default="signoff/wlp_top.limits.toml")
    parser.add_argument("--design", default="designs/wlp_top.json")
    parser.add_argument("--config", default="signoff/wlp_top.toml")
    parser.add_argument("--activity", default="", help="counts from an earlier run, in place of a simulation")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    name = "sram_power"

    try:
        # Read the energies from the SRAM's Liberty
        energies = sram_energies(arguments.liberty, CELL)
        pins = energies["pins"]
        corners = "its only corner" if energies["corners"] == 1 else f"one of {energies['corners']} corners"
        progress(f"Liberty {arguments.liberty}: {energies['corner']} ({corners})")
        for pin in CLOCK_PINS:
            progress(f"{pin}: {pins[pin][0]:.3f} pJ rise, {pins[pin][1]:.3f} pJ fall, "
                     f"{sum(pins[pin]):.3f} pJ a pulse, whether or not the enable is high")
        progress("per transition: " + ", ".join(f"{pin} {sum(pins[pin]) / 2:.3f} pJ" for pin in SIGNAL_PINS))
        progress(f"leakage {energies['leakage_mw']:.4f} mW")

        # Take the limit per SRAM from the IR analysis
        with open(os.path.join(PROJECT, arguments.limits), "rb") as stream:
            limit = tomllib.load(stream).get("power", {}).get("macro_mw", {}).get(CELL)
        if not isinstance(limit, (int, float)):
            raise CannotRun(f"{arguments.limits} gives no power.macro_mw.{CELL}")

        # Count the activity over the workload's measurement window
        os.makedirs(arguments.work, exist_ok=True)
        if arguments.activity:
            activity = read_activity(arguments.activity)
            progress(f"activity from {arguments.activity}")
        else:
            lines, period = simulate(arguments.design, arguments.config, arguments.work)
            activity = window_activity(lines, period)
            path = os.path.join(arguments.work, "activity.txt")
            write_activity(activity, path)
            progress(f"activity written to {path}")
        cycles = activity["cycles"]
        period = activity["period_ns"]
        progress(f"window {activity['window_ns'][0]:.3f} to {activity['window_ns'][1]:.3f} ns: {cycles} core cycles, "
                 f"{activity['records']} records ({activity['records'] / cycles:.3f} a cycle), "
                 f"{1.0 / period:.3f} GHz")

        # Add up the power of each SRAM
        progress("idle: clock pulses that reach a pin with its enable low")
        read_pins = [pin for pin in SIGNAL_PINS if pin.startswith(("ren", "raddr"))]
        write_pins = [pin for pin in SIGNAL_PINS if pin not in read_pins]
        print(f"{'bank':>4} {'rclk/cyc':>8} {'wclk/cyc':>8} {'reads/cyc':>9} {'writes/cyc':>10} {'idle':>4} "
              f"{'pJ/read':>7} {'pJ/write':>8} {'clock mW':>8} {'pins mW':>7} {'leak mW':>7} {'total mW':>8}")
        over = []
        for instance, counts in sorted(activity["instances"].items()):
            def energy(group):
                return sum(counts[f"{pin}_rise"] * pins[pin][0] + counts[f"{pin}_fall"] * pins[pin][1] for pin in group)

            reads = counts["reads"]
            writes = counts["writes"]
            idle = counts["rclk_rise"] - reads + counts["wclk_rise"] - writes
            per_read = (energy(["rclk"]) + energy(read_pins)) / reads if reads else 0.0
            per_write = (energy(["wclk"]) + energy(write_pins)) / writes if writes else 0.0
            clock_mw = energy(CLOCK_PINS) / cycles / period
            pins_mw = energy(SIGNAL_PINS) / cycles / period
            total = clock_mw + pins_mw + energies["leakage_mw"]
            label = bank_label(instance)
            print(f"{label:>4} {counts['rclk_rise'] / cycles:8.4f} {counts['wclk_rise'] / cycles:8.4f} "
                  f"{reads / cycles:9.4f} {writes / cycles:10.4f} {idle:4d} {per_read:7.3f} {per_write:8.3f} "
                  f"{clock_mw:8.3f} {pins_mw:7.3f} {energies['leakage_mw']:7.3f} {total:8.3f}  "
                  f"{'PASS' if total <= limit else 'FAIL'}", flush=True)
            if total > limit:
                over.append((label, total))

        # Show where the pin energy goes
        transitions = {pin: sum(counts[f"{pin}_rise"] + counts[f"{pin}_fall"] for counts in activity["instances"].values())
                       / len(activity["instances"]) / cycles for pin in SIGNAL_PINS}
        progress("pin transitions a cycle, mean of the SRAMs: " +
                 ", ".join(f"{pin} {value:.2f}" for pin, value in transitions.items()))

        if over:
            label, total = max(over, key=lambda entry: entry[1])
            print(f"FAIL {name}: {len(over)} of {len(activity['instances'])} SRAMs over the {limit:g} mW limit, "
                  f"bank {label} {total:.3f} mW at {1.0 / period:.3f} GHz (estimate, typical-only Liberty)")
            return 1
        print(f"PASS {name}: every SRAM within the {limit:g} mW limit at {1.0 / period:.3f} GHz "
              f"(estimate, typical-only Liberty)")
        return 0

    except (CannotRun, OSError, KeyError, ValueError, IndexError, subprocess.TimeoutExpired,
            tomllib.TOMLDecodeError) as error:
        print(f"FAIL {name}: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
