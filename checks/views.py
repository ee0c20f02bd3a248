# Hand-off views against the layout

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CHECK = "views"

parser = argparse.ArgumentParser()
parser.add_argument("--level", default="wlp_top")
parser.add_argument("--views", required=True, help="folder with the level's views")
parser.add_argument("--lef", help="abstract to check, by default the one in --views")
parser.add_argument("--interface", required=True, help="interface specification (reStructuredText)")
parser.add_argument("--limits", required=True, help="the level's locked limits, for its top routing layer")
parser.add_argument("--odb", required=True, help="routed database of the level")
parser.add_argument("--spef", required=True, help="its parasitics at the slow corner")
parser.add_argument("--sdc", required=True, help="its functional constraints")
parser.add_argument("--libs", required=True, help="cell and macro Liberty files of the slow corner")
parser.add_argument("--tolerance", type=float, default=5.0, help="ps between model and layout")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--work", required=True)
args = parser.parse_args()

failures = []


def result(item, passed, detail):
    print(f"{'pass' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def stop(message):
    print(f"FAIL {CHECK} {args.level}: cannot run: {message}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


# Read the abstract: pins with direction and use, obstruction layers
def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO {args.level}\n(.*?)^END {args.level}\s*$", text, re.S | re.M)
    if not macro:
        stop(f"{path} has no MACRO {args.level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        stop(f"{path}: MACRO {args.level} has no SIZE")
    pins = {}
    pin_layers = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END (\S+)\n", body, re.S | re.M):
        name, block, end = match.groups()
        if end != name:
            stop(f"{path}: PIN {name} ends as {end}")
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        if not direction or not use:
            stop(f"{path}: PIN {name} has no DIRECTION or USE")
        pins[name] = (direction.group(1).lower(), use.group(1).lower())
        pin_layers[name] = set(re.findall(r"LAYER (\S+) ;", block))
    declared = re.findall(r"^  PIN (\S+)$", body, re.M)
    if len(declared) != len(pins):
        stop(f"{path}: {len(declared)} PIN statements, {len(pins)} read")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    obs_layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, pin_layers, obs_layers


# Tokens and groups of a Liberty file
LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            stop(f"unreadable Liberty text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punctuation, _, word = match.groups()
        if comment is not None or (string is None and punctuation is None and word is None):
            continue
        tokens.append(string[1:-1] if string is not None else punctuation or word)
    return tokens


def liberty_groups(tokens):
    """Nested [kind, arguments, attributes, children] from the token list"""
    root = ["root", [], {}, []]
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                stop("Liberty file closes more groups than it opens")
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = []
            index += 2
            while index < len(tokens) and tokens[index] != ";":
                value.append(tokens[index])
                index += 1
            stack[-1][2][token] = " ".join(value)
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [item for item in tokens[index + 2:end] if item != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = [token, arguments, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        if token == ";":
            index += 1
            continue
        stop(f"unparsed Liberty token {token!r}")
    if len(stack) != 1:
        stop("Liberty file ends inside a group")
    return root


# Read the model: pins with direction, and the setup constraint of each input against each clock pin
def read_liberty(path):
    root = liberty_groups(liberty_tokens(read_text(path)))
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        stop(f"{path} holds {len(libraries)} libraries")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == [args.level]]
    if len(cells) != 1:
        stop(f"{path} has no cell {args.level}")
    pins = {}
    setup = {}

    def read_pin(group, inherited):
        name = group[1][0]
        direction = group[2].get("direction", inherited)
        if direction is None:
            stop(f"{path}: pin {name} has no direction")
        pins[name] = direction
        for timing in group[3]:
            if timing[0] != "timing" or timing[2].get("timing_type") != "setup_rising":
                continue
            values = {}
            for child in timing[3]:
                if child[0] in ("rise_constraint", "fall_constraint"):
                    table = child[2].get("values")
                    if child[1] != ["scalar"] or not table or len(table[0]) != 1:
                        stop(f"{path}: pin {name} has a setup table, where a scalar was written")
                    values[child[0].split("_")[0]] = float(table[0][0])
            setup[(name, timing[2].get("related_pin"))] = values

    for group in cells[0][3]:
        if group[0] == "pin":
            read_pin(group, None)
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    read_pin(member, group[2].get("direction"))
    return pins, setup


# Read the module's ports from a netlist
def read_netlist(path):
    text = read_text(path)
    module = re.search(rf"^module {args.level} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        stop(f"{path} has no module {args.level}")
    listed = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);",
                                                module.group(2), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        if msb and int(lsb) != 0:
            stop(f"{path}: port {name} does not start at bit 0")
        for bit in bits(name, width):
            ports[bit] = direction
    missing = [name for name in listed if name not in ports and f"{name}[0]" not in ports]
    if missing:
        stop(f"{path}: ports without a declaration: {', '.join(missing[:5])}")
    return ports


# Read the top's ports from the interface specification. Port tables have Port, Dir and Width
# columns. The clock and reset tables give input names only, with [i] for one bit a shader engine.
def read_interface(path):
    text = read_text(path)
    sections = re.split(r"^(.+)\n[-=]+\n", text, flags=re.M)
    ports = {}
    engines = 8
    for title, body in zip(sections[1::2], sections[2::2]):
        if title.strip() == "Partition ports":
            continue
        for table in re.findall(r"^(=[= ]+\n.*?\n=[= ]+\n.*?\n=[= ]+)$", body, re.S | re.M):
            lines = table.split("\n")
            header = lines[1].split()
            rows = [line for line in lines[3:-1] if line.strip()]
            if header[:3] == ["Port", "Dir", "Width"]:
                for row in rows:
                    name, direction, width = row.split()[:3]
                    name = name.strip("`")
                    names = [name.replace("I", str(port), 1) for port in range(engines)] if "batchI_" in name else [name]
                    for port_name in names:
                        for bit in bits(port_name, int(width)):
                            ports[bit] = {"in": "input", "out": "output"}[direction]
            elif header[0] in ("Clock", "Reset"):
                for row in rows:
                    name = row.split()[0].strip("`")
                    if name.endswith("[i]"):
                        for bit in bits(name[:-3], engines):
                            ports[bit] = "input"
                    else:
                        ports[name] = "input"
    if not ports:
        stop(f"{path} has no port table")
    return ports


def compare_pins(item, reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    flipped = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} missing ({', '.join(missing[:4])})")
    if extra:
        problems.append(f"{len(extra)} extra ({', '.join(extra[:4])})")
    if flipped:
        problems.append(f"{len(flipped)} with another direction ("
                        + ", ".join(f"{name} {other[name]} for {reference[name]}" for name in flipped[:4]) + ")")
    result(item, not problems, "; ".join(problems) if problems else f"{len(reference)} pins agree")


views = Path(args.views)
lef_path = Path(args.lef) if args.lef else views / f"{args.level}.lef"
liberty_path = views / f"{args.level}_slow.lib"
netlist_path = views / f"{args.level}.v"
physical_path = views / f"{args.level}_physical.v"
for path in (lef_path, liberty_path, netlist_path, physical_path, args.interface, args.limits, args.odb, args.spef, args.sdc):
    if not Path(path).is_file():
        stop(f"no file {path}")

# Read every view back
print(f"{CHECK}: reading {lef_path}", flush=True)
size, lef_pins, lef_pin_layers, obs_layers = read_lef(lef_path)
print(f"{CHECK}: reading {liberty_path}", flush=True)
liberty_pins, liberty_setup = read_liberty(liberty_path)
print(f"{CHECK}: reading {netlist_path} and {physical_path}", flush=True)
netlist = read_netlist(netlist_path)
physical = read_netlist(physical_path)
print(f"{CHECK}: reading {args.interface}", flush=True)
specified = read_interface(args.interface)
print(f"{CHECK}: {args.level} {size[0]} x {size[1]} um, {len(lef_pins)} LEF pins, {len(liberty_pins)} Liberty pins, "
      f"{len(netlist)} netlist ports, {len(specified)} specified ports", flush=True)

# Compare the signal pins with the netlist's ports
supplies = {name for name, (_, use) in lef_pins.items() if use in ("power", "ground")}
lef_signals = {name: direction for name, (direction, use) in lef_pins.items() if use not in ("power", "ground")}
liberty_signals = {name: direction for name, direction in liberty_pins.items() if name not in ("VDD", "VSS")}
compare_pins("LEF pins against the netlist", netlist, lef_signals)
compare_pins("Liberty pins against the netlist", netlist, liberty_signals)
compare_pins("interface specification against the netlist", specified, netlist)
compare_pins("netlist with supplies against the netlist", netlist,
             {name: direction for name, direction in physical.items() if name not in ("VDD", "VSS")})

# Check the supply pins
physical_supplies = {name for name in physical if name not in netlist}
result("supply pins", supplies == {"VDD", "VSS"} == physical_supplies
       and lef_pins.get("VDD", ("", ""))[1] == "power" and lef_pins.get("VSS", ("", ""))[1] == "ground"
       and {"VDD", "VSS"} <= set(liberty_pins),
       f"LEF {sorted(supplies)}, netlist with supplies {sorted(physical_supplies)}, "
       f"Liberty {sorted(set(liberty_pins) & {'VDD', 'VSS'})}")

# Check the layers against the level's top routing layer
try:
    top_layer = tomllib.loads(read_text(args.limits))["routing"]["top_layer"]
except (tomllib.TOMLDecodeError, KeyError) as error:
    stop(f"{args.limits} gives no [routing] top_layer: {error}")
top_number = int(top_layer[1:])
routing = {f"M{number}" for number in range(1, top_number + 1)}
above = sorted(layer for layer in obs_layers | set().union(*lef_pin_layers.values())
               if re.fullmatch(r"[MV]\d+", layer) and int(layer[1:]) > top_number - (layer[0] == "V"))
result("obstructions", routing <= obs_layers and not above,
       f"metal {', '.join(sorted(layer for layer in obs_layers if layer in routing))} blocked, "
       + (f"missing {', '.join(sorted(routing - obs_layers))}, " if routing - obs_layers else "")
       + (f"above {top_layer}: {', '.join(above)}" if above else f"nothing above {top_layer}"))
supply_layers = sorted(lef_pin_layers.get("VDD", set()) | lef_pin_layers.get("VSS", set()))
result("supply pin layers", top_layer in supply_layers, f"{', '.join(supply_layers)} (top layer {top_layer})")

# Ports whose setup is compared, each with its clock pin
compared = {}
for name, direction in netlist.items():
    if direction != "input":
        continue
    if name == "launch_ready":
        compared[name] = "core_clk"
    engine = re.match(r"batch(\d)_", name)
    if engine:
        compared[name] = f"se_clk[{engine.group(1)}]"
if not compared:
    stop("the netlist has no launch or batch inputs")

# Time the routed layout at the slow corner with its own constraints, with and without the derates
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
port_file = work / "ports.txt"
port_file.write_text("\n".join(f"{name} {clock}" for name, clock in sorted(compared.items())) + "\n")
timing_file = work / "port_setup.tsv"
timing_file.unlink(missing_ok=True)
tcl = work / "port_setup.tcl"
tcl.write_text(f"""\
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib {{{args.libs}}} {{
  read_liberty $lib
}}
read_db {{{args.odb}}}
read_spef {{{args.spef}}}

# Read the constraints as sign-off does, after the tree, but leave the ports undriven as the
# model's constraints do. The driving cell on a clock port delays the whole tree, which the model
# must not carry, since the chip drives the pin with its own tree.
unset -nocomplain ::env(SCAN_EN_FREE) ::env(DEFER_BATCH_HOLD)
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {{args}} {{}}
read_sdc {{{args.sdc}}}

# Read the parasitics again, since the loads of the constraints came after them
read_spef {{{args.spef}}}
puts "port_setup: layout, constraints and parasitics read"
flush stdout

# Setup at the port pin: the data path from the port, less the capture clock's delay from its
# port, plus the setup time. Uncertainty and the port budgets play no part.
proc port_setup {{port clock transition}} {{
  set worst ""
  foreach end [find_timing_paths -${{transition}}_from [get_ports $port] -path_delay max -group_path_count 1] {{
    if {{[get_name [$end target_clk]] ne $clock}} continue
    set data [expr {{[$end data_arrival_time] - [[[$end path] start_path] arrival]}}]
    set clock_delay [expr {{[$end target_clk_delay] - [[[$end target_clk_path] start_path] arrival]}}]
    set value [expr {{($data - $clock_delay + [$end margin]) * 1e12}}]
    if {{$worst eq "" || $value > $worst}} {{
      set worst $value
    }}
  }}
  return $worst
}}

set clock_of {{}}
set ports {{}}
set file [open {{{port_file}}}]
foreach line [split [read $file] "\\n"] {{
  if {{$line eq ""}} continue
  lassign $line port pin
  lappend ports $port
  dict set clock_of $port [expr {{$pin eq "core_clk" ? "core_clk" : "se_clk[string range $pin 7 end-1]"}}]
}}
close $file

set results {{}}
foreach derated {{1 0}} {{
  if {{!$derated}} {{
    unset_timing_derate
  }}
  set count 0
  foreach port $ports {{
    foreach transition {{rise fall}} {{
      dict set results $port $transition $derated [port_setup $port [dict get $clock_of $port] $transition]
    }}
    if {{[incr count] % 250 == 0}} {{
      puts "port_setup: $count of [llength $ports] ports timed, derates [expr {{$derated ? {{on}} : {{off}}}}]"
      flush stdout
    }}
  }}
}}

set out [open {{{timing_file}}} w]
dict for {{port values}} $results {{
  foreach transition {{rise fall}} {{
    puts $out "$port\\t$transition\\t[dict get $values $transition 1]\\t[dict get $values $transition 0]"
  }}
}}
close $out
""")
print(f"{CHECK}: timing {len(compared)} ports of the routed layout at the slow corner, log in {work / 'port_setup.log'}",
      flush=True)
try:
    with open(work / "port_setup.log", "w") as log:
        run = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(tcl)],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            log.write(line)
            if line.startswith("port_setup:"):
                print(f"{CHECK}: {line[len('port_setup:'):].strip()}", flush=True)
        status = run.wait(timeout=3600)
except (OSError, subprocess.TimeoutExpired) as error:
    stop(f"openroad: {error}")
if status != 0 or not timing_file.is_file():
    stop(f"openroad stopped with status {status}, see {work / 'port_setup.log'}")

layout = {}
for line in timing_file.read_text().splitlines():
    fields = line.split("\t")
    if len(fields) != 4:
        stop(f"unparsed line in {timing_file}: {line!r}")
    port, transition, derated, flat = fields
    if derated == "" or flat == "":
        stop(f"the layout has no {transition} path from {port} to its clock")
    layout[(port, transition)] = (float(derated), float(flat))

# Compare each group of ports: the model's setup against the layout's, with its derates and without
groups = {}
for name, clock in compared.items():
    groups.setdefault(re.sub(r"\[\d+\]$", "", name), []).append((name, clock))
for group, members in sorted(groups.items()):
    worst = None
    worst_flat = None
    for name, clock in members:
        model = liberty_setup.get((name, clock))
        if not model or set(model) != {"rise", "fall"}:
            result(f"setup {group}", False, f"{name} has no setup constraint against {clock} in the model")
            break
        for transition in ("rise", "fall"):
            derated, flat = layout[(name, transition)]
            difference = model[transition] - derated
            difference_flat = model[transition] - flat
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, name, transition, model[transition], derated)
            if worst_flat is None or abs(difference_flat) > abs(worst_flat[0]):
                worst_flat = (difference_flat, name, transition, model[transition], flat)
    else:
        difference, name, transition, model_value, derated = worst
        result(f"setup {group} against {members[0][1]}", abs(difference) <= args.tolerance,
               f"{len(members)} pins, worst {name} {transition}: model {model_value:.1f} ps, layout {derated:.1f} ps "
               f"with its derates ({difference:+.1f} ps, at most {args.tolerance:g}); without the derates "
               f"{worst_flat[4]:.1f} ps against {worst_flat[3]:.1f} ps ({worst_flat[0]:+.1f} ps, {worst_flat[1]} {worst_flat[2]})")

if failures:
    print(f"FAIL {CHECK} {args.level}: {len(failures)} items fail: {', '.join(failures)}")
    sys.exit(1)
print(f"PASS {CHECK} {args.level}: views agree with the layout and the interface specification")
