#!/usr/bin/env python3
"""Check that no clk_core register reaches an enable in the clk_lane or clk_cfg domain."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
NLDM = PLATFORM / "lib" / "NLDM"

LANE_FILES = ["zae_pkg.sv", "zae_lane.sv", "zae_lane_bank.sv", "zae_lane_gearbox.sv",
              "zae_lane_crc.sv", "zae_lane_scrambler.sv", "zae_lane_sequencer.sv",
              "zae_lane_status.sv", "zae_sram_256x256.sv", "zae_clock_gate.sv"]

LEVELS = {
    "lane": {"top": "zae_lane", "macros": ["fakeram7_256x256"], "blackboxes": [],
             "sdc": "constraints/zae_lane_func.sdc"},
    "top": {"top": "zae_top", "macros": ["fakeram_256x64"], "blackboxes": ["zae_lane", "fakeram7_256x256"],
            "sdc": "constraints/zae_top_func.sdc"},
}

STD_LIBS = ["AO", "OA", "SIMPLE", "INVBUF"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4*"]
GATE = "ICGx1_ASAP7_75t_R"
SLOW_CLOCKS = "clk_lane* clk_cfg"

# The flow's clock gating, and a stricter variant that gives every enabled flop its own gate.
# clockgate leaves a flop whose reset overrides its enable alone, so in the strict variant those
# flops are retyped to the enable-over-reset form first. The netlist is only read for its enable
# cones, so the changed reset priority does not matter there.
VARIANTS = {
    "flow": {"min_net_size": 4, "retype": False},
    "every": {"min_net_size": 1, "retype": True},
}


def source_files(level, rtl):
    if level == "lane":
        return [rtl / name for name in LANE_FILES]
    files = [rtl / "zae_pkg.sv"]
    files += sorted(path for path in rtl.glob("*.sv") if path.name != "zae_pkg.sv")
    files.append(PLATFORM / "verilog" / "fakeram7_256x256.v")
    return files


def unpack_libraries(work):
    """Plain copies of the slow RVT libraries, since not every reader takes gzip."""
    libs = work / "lib"
    libs.mkdir(parents=True, exist_ok=True)
    found = []
    for group in STD_LIBS:
        matches = sorted(NLDM.glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib.gz"))
        if not matches:
            sys.exit(f"missing library {group}_RVT_SS in {NLDM}")
        target = libs / f"{group}_RVT_SS.lib"
        if not target.exists():
            with gzip.open(matches[0], "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        found.append(target)
    sequential = sorted(NLDM.glob("asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib"))
    if not sequential:
        sys.exit(f"missing library SEQ_RVT_SS in {NLDM}")
    return found, sequential[0]


def retype_commands():
    lines = []
    for clock in "PN":
        for reset in "PN":
            for value in "01":
                for enable in "PN":
                    suffix = f"{clock}{reset}{value}{enable}_"
                    lines.append(f"chtype -map $_SDFFE_{suffix} $_SDFFCE_{suffix}")
    return lines


def synthesis_script(level, rtl, work, std_libs, seq_lib):
    setting = LEVELS[level]
    macro_libs = [NLDM / f"{name}.lib" for name in setting["macros"]]
    files = " ".join(str(path) for path in source_files(level, rtl))
    liberty = " ".join(f"-liberty {path}" for path in std_libs + [seq_lib] + macro_libs)
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)

    lines = [f"read_liberty -lib {path}" for path in std_libs + [seq_lib] + macro_libs]
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in setting["blackboxes"] + setting["macros"])
    lines += [
        f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions "
        f"--top {setting['top']} {blackboxes} {files}",
        "setattr -unset init",
        f"hierarchy -check -top {setting['top']}",
        f"synth -flatten -top {setting['top']}",
        "rename -wire",
        "opt -purge",
        "design -save coarse",
    ]
    for variant, options in VARIANTS.items():
        lines.append("design -load coarse")
        if options["retype"]:
            lines += retype_commands()
        lines += [
            f"clockgate -pos {GATE} ENA:CLK:GCLK -tie_lo SE -min_net_size {options['min_net_size']}",
            f"dfflibmap -liberty {seq_lib} {dont_use}",
            "opt",
            "setundef -zero",
            f"abc -D 1176 {liberty} {dont_use}",
            "opt_clean -purge",
            "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L",
            f"tee -o {work / f'{variant}_cells.txt'} stat",
            f"write_verilog -noattr {work / f'{variant}.v'}",
        ]
    return "\n".join(lines) + "\n"


# Every gate on a slow clock, the flops it drives, and the clk_core registers in its enable cone
STA_SCRIPT = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}

proc clock_names {{pin}} {{
  set names {{}}
  foreach clock [get_property $pin clocks] {{ lappend names [get_name $clock] }}
  return $names
}}

set slow_clocks [get_clocks {{{slow}}}]
set slow_names {{}}
foreach clock $slow_clocks {{ lappend slow_names [get_name $clock] }}
puts "CLOCKS [llength [get_clocks clk_core]] [llength $slow_clocks]"
puts "REGISTERS [llength [all_registers -clock $slow_clocks -edge_triggered]]"

foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {{
  set gate_name [get_full_name $gate]
  set clock_names [clock_names [get_pins $gate_name/CLK]]
  set slow ""
  foreach name $clock_names {{
    if {{[lsearch -exact $slow_names $name] >= 0}} {{ set slow $name }}
  }}
  if {{$slow eq ""}} continue

  set driven {{}}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]]] {{
    if {{[get_property $pin direction] eq "input"}} {{
      lappend driven [get_full_name [get_cells -of_objects $pin]]
    }}
  }}
  puts "GATE $gate_name $slow [llength $driven] [lsort -unique $driven]"

  foreach start [get_fanin -to [get_pins $gate_name/ENA] -flat -startpoints_only] {{
    if {{[get_property $start is_port]}} continue
    if {{[lsearch -exact [clock_names $start] clk_core] < 0}} continue
    puts "FROM $gate_name [get_full_name [get_cells -of_objects $start]]"
  }}
}}

if {{{crossings}}} {{
  foreach data [all_registers -clock $slow_clocks -data_pins -edge_triggered] {{
    set sources {{}}
    foreach start [get_fanin -to $data -flat -startpoints_only] {{
      if {{[get_property $start is_port]}} continue
      if {{[lsearch -exact [clock_names $start] clk_core] < 0}} continue
      lappend sources [get_full_name [get_cells -of_objects $start]]
    }}
    if {{[llength $sources] > 0}} {{
      puts "DATA [get_full_name [get_cells -of_objects $data]] $sources"
    }}
  }}
}}
"""


def register_name(instance):
    """Verilog register name of a flop instance that 'rename -wire' named after its output."""
    name = instance.split("$")[0]
    name = re.sub(r"\\", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"_reg$", "", name)
    return name


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode


def check_netlist(level, netlist, work, std_libs, seq_lib, label, crossings):
    setting = LEVELS[level]
    libs = std_libs + [seq_lib] + [NLDM / f"{name}.lib" for name in setting["macros"]]
    script = work / f"{label}_sta.tcl"
    script.write_text(STA_SCRIPT.format(libs=" ".join(str(path) for path in libs),
                                        netlist=netlist, top=setting["top"],
                                        sdc=ROOT / setting["sdc"], slow=SLOW_CLOCKS,
                                        crossings=int(crossings)))
    log = work / f"{label}_sta.log"
    if run(["sta", "-no_init", "-exit", str(script)], log) != 0:
        print(f"sta failed on {netlist}, see {log}")
        return None

    gates = {}
    sources = defaultdict(set)
    data = defaultdict(set)
    counts = {}
    for line in log.read_text().splitlines():
        words = line.replace("{", "").replace("}", "").split()
        if not words:
            continue
        if words[0] in ("CLOCKS", "REGISTERS"):
            counts[words[0]] = [int(word) for word in words[1:]]
        elif words[0] == "GATE":
            gates[words[1]] = (words[2], int(words[3]), sorted({register_name(w) for w in words[4:]}))
        elif words[0] == "FROM":
            sources[words[1]].add(register_name(words[2]))
        elif words[0] == "DATA":
            data[register_name(words[1])].update(register_name(word) for word in words[2:])
        elif line.startswith("Error"):
            print(f"sta reported an error on {netlist}, see {log}")
            return None

    # A netlist without the clocks or without slow-clock registers would pass with nothing checked.
    if counts.get("CLOCKS", [0, 0])[0] == 0 or counts.get("CLOCKS", [0, 0])[1] == 0:
        print(f"clk_core or the slow clocks are missing in {netlist}, see {log}")
        return None
    if counts.get("REGISTERS", [0])[0] == 0:
        print(f"no registers on the slow clocks in {netlist}, see {log}")
        return None
    return counts["REGISTERS"][0], gates, sources, data


def report(label, registers, gates, sources, data):
    flagged = [gate for gate in gates if sources.get(gate)]
    print(f"{label}: {registers} registers and {len(gates)} clock gates on slow clocks, "
          f"{len(flagged)} gates with a clk_core register in the enable cone")
    for gate in sorted(flagged, key=lambda name: gates[name][2]):
        clock, count, names = gates[gate]
        print(f"  {clock} gate {gate} ({count} flops: {', '.join(names)})")
        print(f"    enable from clk_core: {', '.join(sorted(sources[gate]))}")
    if data:
        print(f"{label}: {len(data)} slow-clock registers take clk_core registers through their data input")
        for register in sorted(data):
            print(f"  {register} <- {', '.join(sorted(data[register]))}")
    return len(flagged)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL sources")
    parser.add_argument("--work", type=Path, help="output folder (default build/gate_enables/LEVEL)")
    parser.add_argument("--netlist", type=Path, nargs="+",
                        help="check these netlists instead of synthesizing the RTL")
    parser.add_argument("--crossings", action="store_true",
                        help="also list every slow-clock register whose data input a clk_core register reaches")
    args = parser.parse_args()

    work = (args.work or ROOT / "build" / "gate_enables" / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    std_libs, seq_lib = unpack_libraries(work)

    if args.netlist:
        netlists = {path.stem: path.resolve() for path in args.netlist}
    else:
        script = work / "synth.ys"
        script.write_text(synthesis_script(args.level, args.rtl.resolve(), work, std_libs, seq_lib))
        log = work / "synth.log"
        if run(["yosys", "-q", "-l", str(log), "-s", str(script)], work / "synth.out") != 0:
            print(f"synthesis failed, see {log}")
            return 2
        netlists = {variant: work / f"{variant}.v" for variant in VARIANTS}

    total = 0
    for label, netlist in netlists.items():
        found = check_netlist(args.level, netlist, work, std_libs, seq_lib, label, args.crossings)
        if found is None:
            return 2
        total += report(f"{args.level} {label}", *found)

    print(f"GATE ENABLES {'PASS' if total == 0 else 'FAIL'} ({total} gates)")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
