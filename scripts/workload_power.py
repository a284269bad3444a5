# Workload power check
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim as cells

cells.LABEL = "workload power"
ROOT = cells.ROOT
TCL = os.path.join(ROOT, "scripts", "workload_power.tcl")
HARNESS = os.path.join(ROOT, "scripts", "workload_power.sv")
SCOPE = "workload_power_top/bench/dut/netlist"
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
POWER_GROUPS = STANDARD_GROUPS + ("Macro", "Pad", "Total")
LEAST_ANNOTATED = 0.90


class Failure(Exception):
    pass


# Write a file only when its text changes
# Verilator skips its own work when no input is newer, so an unchanged netlist keeps the last build.
def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as new:
        new.write(text)


# Take the netlist from the database or as given
def routed_netlist(arguments, work):
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            raise Failure(f"no netlist {arguments.netlist}")
        return arguments.netlist
    written = os.path.join(work, "routed_new.v")
    environment = dict(os.environ, POWER_ODB=arguments.odb, POWER_NETLIST=written)
    cells.run(["openroad", "-no_splash", "-threads", str(arguments.threads), "-exit", TCL],
              os.path.join(work, "netlist.log"), environment)
    with open(written) as netlist:
        text = netlist.read()
    os.remove(written)
    routed = os.path.join(work, "routed.v")
    write_if_changed(routed, text)
    return routed


# Build the bench around the netlist
# The simulated copy's top is renamed, so that the port stage in the harness takes the place of addax_vwp in the bench.
def build_simulation(netlist, work, threads):
    text, instances, _ = cells.read_netlist(netlist)
    masters, unconnected = cells.cell_masters(text, instances)
    macros = sorted(master for master in masters if master.startswith("fakeram"))
    print(f"workload power: {len(instances)} instances of {len(masters)} masters, macros {', '.join(macros)}", flush=True)

    # Drop the fill, decap and tap cells, which connect nothing and have no Liberty
    physical = [name for name, (master, _, _) in instances.items() if master in unconnected]
    if physical:
        pattern = rf"^\s*(?:{'|'.join(map(re.escape, sorted(unconnected)))})\s+\S+\s*\(\s*\);\n"
        text, count = re.subn(pattern, "", text, flags=re.M)
        if count != len(physical):
            raise Failure(f"dropped {count} of the {len(physical)} cells without connections from {netlist}")
        print(f"workload power: left out {count} cells of {len(unconnected)} masters without connections", flush=True)
        masters -= unconnected
        unconnected = set()

    # Keep the netlist for the power session and a copy with the top renamed for the simulation
    write_if_changed(os.path.join(work, "netlist.v"), text)
    text, count = re.subn(r"^module addax_vwp\s*\(", "module addax_vwp_netlist (", text, count=1, flags=re.M)
    if count != 1:
        raise Failure(f"{netlist} defines no module addax_vwp")
    write_if_changed(os.path.join(work, "simulated.v"), text)
    models = os.path.join(work, "cell_models.v")
    written = os.path.join(work, "cell_models_new.v")
    cells.write_models(masters, written, work, unconnected)
    with open(written) as source:
        write_if_changed(models, source.read())
    os.remove(written)
    flavours = sorted({cells.FLAVOURS[match.group(1)] for master in masters
                       for match in [re.search(r"_ASAP7_75t_(SL|L|R)$", master)] if match})

    # Compile the bench, the netlist and the macro models
    with open(os.path.join(ROOT, "design.json")) as design:
        bench = json.load(design)["bench"]
    missing = [macro for macro in macros
               if not any(os.path.basename(model) == f"{macro}.sv" for model in cells.MACRO_MODELS)]
    if missing:
        raise Failure(f"no simulation model in sim/ for {', '.join(missing)}")
    sources = [models, *cells.MACRO_MODELS, os.path.join(work, "simulated.v"),
               *[os.path.join(ROOT, path) for path in bench["files"]], HARNESS]
    started = time.time()
    print(f"workload power: compiling the bench on the netlist with {threads} jobs", flush=True)
    cells.run(["verilator", "--binary", "-j", str(threads), "--trace", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               *[f"-I{os.path.join(ROOT, path)}" for path in bench["inc"]],
               "--Mdir", os.path.join(work, "obj"), "--top-module", "workload_power_top", "-o", "workload_power",
               *sources], os.path.join(work, "verilator.log"), echo=False, limit=1800)
    print(f"workload power: compiled in {time.time() - started:.0f} s", flush=True)
    return os.path.join(work, "obj", "workload_power"), os.path.join(work, "netlist.v"), flavours, macros


# Take the bench's clock period from the constraints' variable
# The constraints read the core clock period in ps from CORE_PERIOD_PS, and the bench takes its period in ns from
# +period_ns, so a speed grade's power comes from the bench run at that grade's clock. Without the variable, both
# keep their own default.
def bench_period(spoil):
    text = os.environ.get("CORE_PERIOD_PS", "")
    if not text:
        if spoil == "bench-period":
            raise Failure("the bench-period spoil needs CORE_PERIOD_PS")
        print("workload power: CORE_PERIOD_PS is not set, so the bench and the constraints keep their own period",
              flush=True)
        return []
    try:
        period_ns = float(text) / 1000
    except ValueError:
        raise Failure(f"CORE_PERIOD_PS '{text}' is not a number")
    if spoil == "bench-period":
        period_ns *= 1.05
        print(f"workload power: spoiled: the bench runs 5% slower than CORE_PERIOD_PS of {text} ps", flush=True)
    else:
        print(f"workload power: the bench runs at {period_ns:.3f} ns, the period of CORE_PERIOD_PS", flush=True)
    return [f"+period_ns={period_ns:.4f}"]


# Run one workload and judge the bench
# The idle run keeps index fetch away from the netlist, so the bench fails there by design and is not judged.
def simulate(binary, name, test, idle, bench_arguments, work):
    dump = os.path.join(work, f"{name}.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    print(f"workload power: {name} run, +test={test}{' with index fetch held idle' if idle else ''}", flush=True)
    started = time.time()
    command = [binary, f"+test={test}", f"+dump={dump}", *(["+power_idle"] if idle else []), *bench_arguments]
    lines = cells.run(command, os.path.join(work, f"{name}.log"), limit=900)
    print(f"workload power: {name} run took {time.time() - started:.0f} s", flush=True)
    periods = [float(match.group(1)) for line in lines
               for match in [re.match(r"\[0\] test \S+ .* period ([0-9.]+) ns", line)] if match]
    if len(periods) != 1:
        raise Failure(f"the {name} run printed no clock period")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if "%Error" in line or "Assertion failed" in line or line.startswith("BENCH FAIL")]
    if idle:
        print(f"workload power: bench verdict on the idle run, not judged: {verdicts[0] if verdicts else 'none'}", flush=True)
    elif failures or verdicts != ["BENCH PASS"]:
        raise Failure(f"the bench fails +test={test} on the netlist: {failures[0] if failures else 'no single BENCH PASS'}")
    if not os.path.isfile(dump):
        raise Failure(f"the {name} run wrote no activity dump")
    return dump, periods[0]


# Read the dump's first and last times in ns
def dump_window(dump):
    scale = None
    first = None
    with open(dump) as activity:
        for line in activity:
            if line.startswith("$timescale"):
                match = re.match(r"\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end", line)
                if match:
                    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
                    scale = int(match.group(1)) * units[match.group(2)]
            elif line.startswith("#"):
                first = int(line[1:])
                break
        activity.seek(max(0, os.path.getsize(dump) - 65536))
        times = [line for line in activity.read().splitlines() if line.startswith("#")]
    if scale is None or first is None or not times:
        raise Failure(f"{dump} has no timescale or no times")
    return first * scale, int(times[-1][1:]) * scale


# Parse the power table, every line of it
def read_power_table(lines, name):
    number = r"([0-9.]+e[-+][0-9]+)"
    row = re.compile(rf"^(\w+)\s+{number}\s+{number}\s+{number}\s+{number}\s+[0-9.]+%$")
    known = [re.compile(pattern) for pattern in (r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$",
                                                 r"^Power\s+Power\s+Power\s+Power \(Watts\)$", r"^-+$",
                                                 r"^[0-9.]+%\s+[0-9.]+%\s+[0-9.]+%$", r"^$")]
    groups = {}
    for line in lines:
        text = line.strip()
        match = row.match(text)
        if match and match.group(1) in POWER_GROUPS and match.group(1) not in groups:
            groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
        elif not any(pattern.match(text) for pattern in known):
            raise Failure(f"unparsed power report line of the {name} run: '{text}'")
    if set(groups) != set(POWER_GROUPS):
        raise Failure(f"the {name} power report lacks {', '.join(sorted(set(POWER_GROUPS) - set(groups)))}")
    total = sum(groups[group][3] for group in POWER_GROUPS[:-1])
    if abs(total - groups["Total"][3]) > 1e-3 * max(total, 1e-9):
        raise Failure(f"the {name} power report's groups add to {total:.4f} mW, not to its total")
    return groups


# Take the lines between two markers of the power session
def section(lines, title):
    markers = (f"workload power: {title} begins", f"workload power: {title} ends")
    if not all(marker in lines for marker in markers):
        raise Failure(f"the power session printed no {title}")
    begin, end = (lines.index(marker) for marker in markers)
    return lines[begin + 1:end]


# Measure one run's power with the extracted parasitics
# POWER_ODB, which make exports when it is given on make's command line, would turn the session into the netlist step.
def measure(name, dump, netlist, spef, flavours, macros, work, threads):
    inherited = {key: value for key, value in os.environ.items() if key != "POWER_ODB"}
    environment = dict(inherited, POWER_NETLIST=netlist, POWER_SPEF=spef, POWER_VCD=dump, POWER_SCOPE=SCOPE,
                       POWER_FLAVOURS=" ".join(flavours), POWER_MACROS=" ".join(macros), POWER_WORK=work,
                       POWER_RUN=name)
    print(f"workload power: power of the {name} run at the typical corner", flush=True)
    started = time.time()
    lines = cells.run(["sta", "-no_splash", "-threads", str(threads), "-exit", TCL],
                      os.path.join(work, f"{name}_power.log"), environment, limit=1200)
    print(f"workload power: power session took {time.time() - started:.0f} s", flush=True)

    # Check the clock, the parasitics and the activity
    periods = [float(match.group(1)) for line in lines
               for match in [re.match(r"workload power: clock clk period ([0-9.]+) ps$", line)] if match]
    if len(periods) != 1:
        raise Failure(f"the power session of the {name} run printed no period of clk")
    drivers = [match.groups() for line in lines
               for match in [re.match(r"workload power: (\d+) drivers without parasitics, (\d+) of them with loads", line)]
               if match]
    if len(drivers) != 1:
        raise Failure(f"the power session of the {name} run printed no parasitic annotation")
    if int(drivers[0][1]) > 0:
        raise Failure(f"{drivers[0][1]} loaded drivers of the {name} run have no parasitics in {spef}")
    sources = {}
    for line in section(lines, "activity report"):
        match = re.match(r"^\s*([a-z][a-z ]*?)\s+(\d+)$", line)
        if not match:
            raise Failure(f"unparsed activity report line of the {name} run: '{line}'")
        sources[match.group(1)] = int(match.group(2))
    pins = sum(sources.values())
    share = sources.get("vcd", 0) / pins if pins else 0.0
    print(f"workload power: {name} activity from the dump on {sources.get('vcd', 0)} of {pins} pins ({100 * share:.1f}%)",
          flush=True)
    if share < LEAST_ANNOTATED:
        raise Failure(f"the {name} dump annotates {100 * share:.1f}% of the pins, below {100 * LEAST_ANNOTATED:.0f}%")
    groups = read_power_table(section(lines, "power report"), name)
    return groups, periods[0], int(drivers[0][0])


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="routed database")
    source.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--spef", help="extracted parasitics (default: beside the database or netlist)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spoil", choices=("idle-virus", "bench-period"))
    arguments = parser.parse_args()
    started = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for option in ("odb", "netlist", "spef"):
        if getattr(arguments, option):
            setattr(arguments, option, os.path.abspath(getattr(arguments, option)))
    spef = arguments.spef or os.path.splitext(arguments.odb or arguments.netlist)[0] + ".spef"
    os.chdir(ROOT)
    if not os.path.isfile(spef):
        raise Failure(f"no parasitics {spef}")
    print(f"workload power: {arguments.odb or arguments.netlist} with {spef}, work in {work}", flush=True)

    # Simulate both workloads on the netlist
    bench_arguments = bench_period(arguments.spoil)
    netlist = routed_netlist(arguments, work)
    binary, netlist, flavours, macros = build_simulation(netlist, work, arguments.threads)
    idle_virus = arguments.spoil == "idle-virus"
    runs = {"virus": ("idle_virus" if idle_virus else "virus", "virus", idle_virus),
            "sustained": ("sustained", "sustained", False)}
    dumps = {}
    for workload, (name, test, idle) in runs.items():
        dump, period = simulate(binary, name, test, idle, bench_arguments, work)
        dumps[workload] = (name, dump, period, dump_window(dump))

    # Measure both runs
    results = {}
    for workload, (name, dump, period, window) in dumps.items():
        groups, sdc_period, unloaded = measure(name, dump, netlist, spef, flavours, macros, work, arguments.threads)
        if abs(period * 1000 - sdc_period) > 0.01 * sdc_period:
            raise Failure(f"the {name} run's clock of {period:.3f} ns is not the constraints' {sdc_period:.0f} ps")
        results[workload] = (name, groups, window)

    # Print the figures
    print(f"workload power: typical corner, clock {dumps['virus'][2]:.3f} ns, {', '.join(flavours)} cells and {len(macros)} macro types, parasitics from "
          f"{os.path.basename(spef)}, where {unloaded} drivers without parasitics drive no load")
    print(f"{'run':<12} {'window ns':>22} {'cells mW':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'macros mW':>9}")
    cells_power = {}
    for workload, (name, groups, (first, last)) in results.items():
        internal, switching, leakage, total = [sum(groups[group][column] for group in STANDARD_GROUPS) for column in range(4)]
        cells_power[workload] = total
        print(f"{name:<12} {f'{first:.1f} to {last:.1f} ({last - first:.0f})':>22} {total:9.3f} {internal:9.3f} "
              f"{switching:9.3f} {leakage:9.3f} {groups['Macro'][3]:9.3f}")
    print(f"workload power: {time.time() - started:.0f} s", flush=True)

    # Judge the standard cells
    virus_name = results["virus"][0]
    if cells_power["virus"] <= cells_power["sustained"]:
        print(f"WORKLOAD POWER FAIL: {virus_name} {cells_power['virus']:.3f} mW not above sustained "
              f"{cells_power['sustained']:.3f} mW (standard cells)")
        sys.exit(1)
    print(f"WORKLOAD POWER PASS: {virus_name} {cells_power['virus']:.3f} mW > sustained {cells_power['sustained']:.3f} mW "
          f"(standard cells)")


if __name__ == "__main__":
    try:
        main()
    except (Failure, cells.Unrunnable, cells.Broken) as reason:
        print(f"WORKLOAD POWER FAIL: {reason}")
        sys.exit(1)
