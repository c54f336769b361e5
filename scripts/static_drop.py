#!/usr/bin/env python3
"""Static IR drop of the final layout with each macro at the specification's power.

The standard cells draw the power of a sign-off run (its power/instances.tsv, the workload at the signed-off
period). Each macro instead draws the figure that the limits file gives for its master ([power.macro_mw]), and the
limit is that file's ir_drop_pct. The feed is the [power] sources of the sign-off configuration, each a 1.6 um
square on the M9 strap under it, and the layers have the kit's resistances. OpenROAD's solver does the rest, one
rail at a time. The check prints the drop of each rail and fails past the limit, or when any input or result is
missing.
"""

import argparse
import pathlib
import re
import subprocess
import sys
import tomllib

SOURCE_HALF = 0.8


def read_layers(tech_lef, set_rc):
    """Sheet resistance (ohm per square) of each metal, and ohms per cut of each via layer. set_rc gives kohm per
    um of a minimum-width wire; the tech LEF gives that width. M8 and M9 have no figure in the platform, so they
    take M7's, which is above the extraction rules' values for them."""
    widths = {}
    text = pathlib.Path(tech_lef).read_text()
    for name, body in re.findall(r"^LAYER (\w+)\n(.*?)^END \1", text, re.S | re.M):
        found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if found and "ROUTING" in body:
            widths[name] = float(found.group(1))
    sheet, cut = {}, {}
    for kind, name, value in re.findall(r"set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+([\d.Ee+-]+)",
                                        pathlib.Path(set_rc).read_text()):
        if kind == "layer":
            sheet[name] = float(value) * 1000.0 * widths[name]
        else:
            cut[name] = float(value) * 1000.0
    for name in ("M8", "M9"):
        sheet.setdefault(name, sheet["M7"])
    if any(f"M{level}" not in sheet for level in range(1, 10)) or any(f"V{level}" not in cut for level in range(1, 9)):
        sys.exit("static drop: the platform's resistances are incomplete")
    return sheet, cut


def read_powers(path, masters, macro_mw):
    """Watts by instance; a macro's figure replaces the run's."""
    powers = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"static drop: unexpected header in {path}")
        column = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            powers[fields[0]] = float(fields[column])
            if fields[1] in macro_mw:
                masters[fields[0]] = fields[1]
    for instance, master in masters.items():
        powers[instance] = macro_mw[master] / 1000.0
    return powers


def db_name(name):
    """The report names instances as Verilog does; the database read from DEF keeps the brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, the technology first")
    parser.add_argument("--set-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw] and ir_drop_pct")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner")
    parser.add_argument("--work", required=True, help="folder for the solver's script, log and voltages")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as stream:
        limits = tomllib.load(stream)
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if not macro_mw or limit_pct is None:
        sys.exit(f"static drop: {arguments.limits} gives no macro power or no drop limit")
    sheet, cut = read_layers(arguments.lef[0], arguments.set_rc)
    masters = {}
    powers = read_powers(arguments.power, masters, macro_mw)
    if not masters:
        sys.exit("static drop: no macro instance in the power report")
    with open(arguments.config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    drops = {}
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            sys.exit(f"static drop: no sources for {net} in {arguments.config}")
        boxes = [(layer, x - SOURCE_HALF, y - SOURCE_HALF, x + SOURCE_HALF, y + SOURCE_HALF) for layer, x, y in points]
        script = work / f"{net}.tcl"
        script.write_text(SOLVER.format(
            lefs=tcl_list(arguments.lef), def_file=arguments.def_file, net=net,
            supply=arguments.supply,
            resistances=" ".join(f"{name} {value!r}" for name, value in {**sheet, **cut}.items()),
            powers=" ".join(f"{{{db_name(name)}}} {value!r}" for name, value in powers.items()),
            boxes=tcl_list(" ".join(str(part) for part in box) for box in boxes),
            voltages=work / f"{net}.voltage.csv"))
        log = work / f"{net}.log"
        with open(log, "w") as stream:
            result = subprocess.run([arguments.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                    stdout=stream, stderr=subprocess.STDOUT)
        text = log.read_text()
        found = re.search(r"^Worstcase IR drop:\s*([\d.eE+-]+)\s*V", text, re.M)
        if result.returncode != 0 or "static drop: done" not in text or not found:
            sys.exit(f"static drop: the solver failed on {net}, see {log}")
        drops[net] = float(found.group(1))

    status = 0
    for net, drop in drops.items():
        share = 100.0 * drop / arguments.supply
        verdict = "pass" if share <= limit_pct else "FAIL"
        status |= verdict != "pass"
        print(f"static drop {net}: {drop * 1000.0:.1f} mV, {share:.2f}% of {arguments.supply} V "
              f"(limit {limit_pct}%) {verdict}")
    macro_power = sum(powers[name] for name in masters) * 1000.0
    print(f"static drop: {len(masters)} macros at {macro_power:.1f} mW, {sum(powers.values()) * 1000.0:.1f} mW in all")
    return status


SOLVER = """\
foreach lef {lefs} {{ read_lef $lef }}
read_def {def_file}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# kit resistances
foreach {{name ohms}} {{{resistances}}} {{ [$tech findLayer $name] setResistance $ohms }}

# supplies and instance power
foreach net [$block getNets] {{
  switch [$net getSigType] {{
    POWER {{ set_pdnsim_net_voltage -net [$net getName] -voltage {supply} }}
    GROUND {{ set_pdnsim_net_voltage -net [$net getName] -voltage 0 }}
  }}
}}
set missing 0
foreach {{name watts}} {{{powers}}} {{
  set inst [$block findInst $name]
  if {{$inst eq "NULL"}} {{ incr missing; continue }}
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}}
if {{$missing > 0}} {{ error "$missing instances of the power report are not in the layout" }}

# The solver feeds a net at its block pins, so the pins on the straps turn into plain strap
# wire and the bump feed points become the only pin.
set net [$block findNet {net}]
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {{
  foreach pin [$term getBPins] {{
    foreach box [$pin getBoxes] {{
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }}
    odb::dbBPin_destroy $pin
  }}
}}
set term [lindex [$net getBTerms] 0]
if {{$term eq ""}} {{ set term [odb::dbBTerm_create $net {net}_feed] }}
set pin [odb::dbBPin_create $term]
set units [$block getDbUnitsPerMicron]
foreach box {boxes} {{
  lassign $box layer x0 y0 x1 y1
  odb::dbBox_create $pin [$tech findLayer $layer] \\
    [expr {{round($x0 * $units)}}] [expr {{round($y0 * $units)}}] [expr {{round($x1 * $units)}}] [expr {{round($y1 * $units)}}]
}}
$pin setPlacementStatus FIRM

analyze_power_grid -net {net} -voltage_file {voltages}
puts "static drop: done"
"""

if __name__ == "__main__":
    sys.exit(main())
