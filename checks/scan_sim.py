#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import subprocess
import sys

import cell_models
import netlist

CHECKS = os.path.dirname(os.path.abspath(__file__))
MARGIN = 128
PERIOD_NS = 10


class CannotRun(Exception):
    pass


class Broken(Exception):
    pass


def run(command, log):
    print(f"scan_sim: {' '.join(command[:3])} ... > {log}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-5:]
        raise CannotRun(f"{os.path.basename(command[0])} failed ({'; '.join(tail)})")


def write_netlist(odb, path, case, work):
    if not odb or not os.path.isfile(odb):
        raise CannotRun(f"no database {odb or '(none given)'}")
    environment = dict(os.environ, SCAN_ODB=os.path.abspath(odb), SCAN_NETLIST=os.path.abspath(path),
                       CHECK_CASE=os.path.abspath(case) if case else "")
    log = os.path.join(work, os.path.basename(path) + ".log")
    print(f"scan_sim: writing {path} from {odb}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 os.path.join(CHECKS, "scan_netlist.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.isfile(path):
        raise CannotRun(f"openroad could not write {path}; see {log}")


class Design:
    def __init__(self, flat, cells):
        self.flat = flat
        self.cells = cells
        self.drivers = {}
        self.pins = {path: pins for path, _, pins in flat.leaves}
        for path, kind, pins in flat.leaves:
            cell = cells.get(kind)
            if cell is None:
                if pins and "_ASAP7_" in kind:
                    raise CannotRun(f"{path} is a {kind}, which has no Liberty model")
                continue
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.drivers:
                        raise Broken(f"net {net} has two drivers, {self.drivers[net][0]} and {path}")
                    self.drivers[net] = (path, pin, kind, pins)
        for port, direction in flat.top.directions.items():
            if direction == "input":
                for bit in flat.top.bits(port):
                    self.drivers[flat.find(bit)] = (bit, None, "port", {})

    def driver(self, net):
        if net.startswith("1'b"):
            return (net, None, "constant", {})
        return self.drivers.get(net)

    def trace_chain(self, scan_in, scan_out):
        """Flops from scan_in to scan_out, and whether the chain inverts"""
        flops = []
        inverted = False
        net = self.flat.find(scan_out)
        seen = set()
        while True:
            if net in seen:
                raise Broken(f"{scan_out} runs into a loop at net {net}")
            seen.add(net)
            found = self.driver(net)
            if found is None:
                raise Broken(f"{scan_out} is broken: net {net} has no driver or a macro's"
                             + (f" (after {flops[-1]})" if flops else ""))
            path, pin, kind, pins = found
            if kind == "port":
                if path != scan_in:
                    raise Broken(f"{scan_out} leads back to port {path}, not {scan_in}")
                return flops[::-1], inverted
            if kind == "constant":
                raise Broken(f"{scan_out} leads back to the constant {path}"
                             + (f" at the SI of {flops[-1]}" if flops else ""))
            cell = self.cells[kind]
            shift = cell.shift_inversion()
            follower = cell.follower()
            if shift is not None:
                flops.append(path)
                inverted ^= shift
                if "SI" not in pins:
                    raise Broken(f"{scan_out} is broken: SI of {path} is unconnected")
                net = pins["SI"]
            elif follower is not None:
                source, inverts = follower
                inverted ^= inverts
                if source not in pins:
                    raise Broken(f"{scan_out} is broken: input of {path} is unconnected")
                net = pins[source]
            else:
                raise Broken(f"{scan_out} is broken: {path} ({kind}) drives the scan path"
                             + (f" into the SI of {flops[-1]}" if flops else ""))

    def clock_root(self, path):
        """The port or gate where the clock of a flop starts, passing buffers and clock gates"""
        net = self.pins[path].get("CLK")
        while net is not None:
            found = self.driver(net)
            if found is None:
                return f"undriven net {net}"
            name, pin, kind, pins = found
            if kind in ("port", "constant"):
                return name
            cell = self.cells[kind]
            if cell.gate:
                net = pins.get(cell.gate_pins.get("clock"))
            elif cell.follower():
                net = pins.get(cell.follower()[0])
            else:
                return f"{name} ({kind})"
        return "unconnected clock"


def write_bench(path, top, clocks, high, scan_in, scan_out, cycles, width):
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  reg shift_clk = 1'b0;"]
    connections = []
    for port in top.ports:
        span = top.ranges.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        size = abs(span[0] - span[1]) + 1 if span else 1
        direction = top.directions[port]
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        elif port == scan_in:
            lines.append(f"  reg {declared}{port};")
        elif port in clocks:
            lines.append(f"  wire {declared}{port} = {{{size}{{shift_clk}}}};")
        elif port in high:
            lines.append(f"  wire {declared}{port} = {{{size}{{1'b1}}}};")
        else:
            lines.append(f"  wire {declared}{port} = {size}'b0;")
        connections.append(f".{port}({port})")
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle, trace;",
        "",
        f"  {top.name} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    trace = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {scan_in} = pattern[cycle];",
        f"      #{PERIOD_NS // 2 - 1} $fdisplay(trace, \"%b\", {scan_out});",
        "      #1 shift_clk = 1'b1;",
        f"      #{PERIOD_NS // 2} shift_clk = 1'b0;",
        '      if (cycle % 500 == 0) $display("scan_tb: shift cycle %0d", cycle);',
        "    end",
        "    $fclose(trace);",
        '    $display("scan_tb: done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def arrival(sent, seen):
    """Offset and inversion at which the seen stream repeats the sent one, or None"""
    for offset in range(len(seen) - 32):
        for flip in (0, 1):
            if all(seen[cycle] == str(sent[cycle - offset] ^ flip) for cycle in range(offset, len(seen))):
                return offset, flip
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", default="")
    parser.add_argument("--block", action="append", default=[], help="NAME=ODB of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--case", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True)
    arguments = parser.parse_args()
    name = f"scan_sim {arguments.level}"

    try:
        os.makedirs(arguments.work, exist_ok=True)
        work = arguments.work

        # Write the netlists
        netlists = [os.path.join(work, f"{arguments.level}.v")]
        write_netlist(arguments.odb, netlists[0], arguments.case, work)
        for block in arguments.block:
            block_name, _, block_odb = block.partition("=")
            netlists.append(os.path.join(work, f"{block_name}.v"))
            write_netlist(block_odb, netlists[-1], "", work)

        # Model the cells that the netlists use
        used = cell_models.cells_in_netlists(netlists)
        cells = cell_models.load_cells(used)
        models = os.path.join(work, "cells.v")
        cell_models.write_models(used, cells, models)
        print(f"scan_sim: {len(used)} cell types modelled in {models}", flush=True)

        # Flatten the hierarchy
        modules = netlist.read(netlists)
        if arguments.level not in modules:
            raise CannotRun(f"no module {arguments.level} in {netlists[0]}")
        flat = netlist.Flat(modules, arguments.level)
        design = Design(flat, cells)
        top = flat.top
        print(f"scan_sim: {len(flat.leaves)} leaf instances", flush=True)

        # Trace every chain through its SI pins
        width = len(top.bits("scan_in"))
        if width != arguments.chains or len(top.bits("scan_out")) != arguments.chains:
            raise Broken(f"{arguments.chains} chains expected, the ports have {width} in "
                         f"and {len(top.bits('scan_out'))} out")
        chains = []
        chained = set()
        for index in range(width):
            flops, inverted = design.trace_chain(f"scan_in[{index}]", f"scan_out[{index}]")
            if not flops:
                raise Broken(f"chain {index} holds no flop")
            roots = {}
            for flop in flops:
                root = design.clock_root(flop)
                roots[root] = roots.get(root, 0) + 1
            print(f"scan_sim: chain {index}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"{flops[0]} to {flops[-1]}, clocked from {', '.join(sorted(roots))}", flush=True)
            if len(roots) > 1:
                raise Broken(f"chain {index} mixes clock roots: "
                             + ", ".join(f"{root} ({count} flops)" for root, count in sorted(roots.items())))
            chains.append((len(flops), int(inverted)))
            chained.update(flops)

        # Every scan flop must sit on a chain
        scan_flops = [path for path, kind, _ in flat.leaves
                      if kind in cells and cells[kind].shift_inversion() is not None]
        print(f"scan_sim: {len(chained)} of {len(scan_flops)} scan flops are on the chains", flush=True)
        if len(chained) != sum(length for length, _ in chains):
            raise Broken("some flops lie on two chains")
        if len(chained) != len(scan_flops):
            raise Broken(f"{len(scan_flops) - len(chained)} of {len(scan_flops)} scan flops are on no chain")

        # Shift random patterns through all chains at once
        cycles = max(length for length, _ in chains) + MARGIN
        generator = random.Random(1)
        sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
        with open(os.path.join(work, "pattern.txt"), "w") as stream:
            for cycle in range(cycles):
                stream.write("".join(str(sent[index][cycle]) for index in reversed(range(width))) + "\n")
        bench = os.path.join(work, "scan_tb.v")
        write_bench(bench, top, set(arguments.clock), set(arguments.high), "scan_in", "scan_out", cycles, width)
        binary = os.path.join(work, "scan_tb.vvp")
        run(["iverilog", "-g2012", "-o", binary, "-s", "scan_tb", bench, models, *netlists, *arguments.model],
            os.path.join(work, "iverilog.log"))
        print(f"scan_sim: shifting {cycles} cycles at {1000 // PERIOD_NS} MHz", flush=True)
        trace = os.path.join(work, "scan_out.txt")
        if os.path.exists(trace):
            os.remove(trace)
        subprocess.run(["vvp", "-n", os.path.basename(binary)], cwd=work, check=False)
        if not os.path.isfile(trace):
            raise CannotRun("the simulation wrote no trace")
        with open(trace) as stream:
            rows = [line.strip() for line in stream if line.strip()]
        if len(rows) != cycles or any(len(row) != width for row in rows):
            raise CannotRun(f"the trace has {len(rows)} rows of {cycles}")

        # Compare each chain's output with its input, delayed by its length
        failures = []
        for index, (length, inverted) in enumerate(chains):
            seen = [row[width - 1 - index] for row in rows]
            expected = [str(sent[index][cycle - length] ^ inverted) for cycle in range(length, cycles)]
            wrong = [cycle for cycle, bit in zip(range(length, cycles), expected) if seen[cycle] != bit]
            if not wrong:
                print(f"scan_sim: chain {index}: all {cycles - length} bits arrived after {length} cycles", flush=True)
                continue
            found = arrival(sent[index], seen)
            where = (f"the pattern arrives after {found[0]} cycles {'inverted' if found[1] else 'plain'}"
                     if found else "the pattern never arrives")
            unknown = sum(1 for cycle in wrong if seen[cycle] not in "01")
            failures.append(f"chain {index}: {len(wrong)} of {cycles - length} bits wrong ({unknown} unknown), "
                            f"expected after {length} cycles {'inverted' if inverted else 'plain'}, {where}")
            print(f"scan_sim: {failures[-1]}", flush=True)

        lengths = "/".join(str(length) for length, _ in chains)
        total = sum(length for length, _ in chains)
        if failures:
            print(f"FAIL {name}: {len(failures)} of {width} chains wrong ({failures[0]})")
            return 1
        print(f"PASS {name}: {width} chains, {total} flops, lengths {lengths}, every pattern arrived")
        return 0

    except Broken as error:
        print(f"FAIL {name}: {error}")
        return 1
    except KeyError as error:
        print(f"FAIL {name}: cannot run: {error} is not set")
        return 1
    except (CannotRun, ValueError, OSError) as error:
        print(f"FAIL {name}: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
