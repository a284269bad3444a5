# Scan shift simulation
import argparse
import glob
import os
import re
import subprocess
import sys
import time

CHAIN_COUNT = 16
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram*.sv")))
LABEL = "scan shift"


class Unrunnable(Exception):
    pass


class Broken(Exception):
    pass


# Run a tool, echo its lines and keep a log
def run(command, log_path, environment=None, echo=True, limit=600):
    tool = os.path.basename(command[0])
    print(f"{LABEL}: running {tool}, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(["timeout", str(limit), *command], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, env=environment)
        except FileNotFoundError:
            raise Unrunnable("timeout is not installed")
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo:
                print(line, end="", flush=True)
        process.wait()
    if process.returncode == 124:
        raise Unrunnable(f"{tool} ran past {limit} s")
    if process.returncode == 127:
        raise Unrunnable(f"{tool} is not installed")
    if process.returncode != 0:
        tail = "; ".join(lines[-3:])
        raise Unrunnable(f"{tool} stopped with status {process.returncode} ({tail})")
    return lines


# Split a structural netlist into instances and assignments
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    aliases = {}
    statement_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")
    for statement in re.sub(r"\(\*.*?\*\)", "", text, flags=re.S).split(";"):
        stripped = statement.strip()
        if stripped.startswith("assign"):
            left, right = stripped[len("assign"):].split("=", 1)
            aliases[left.strip()] = right.strip()
            continue
        match = statement_pattern.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(body) if net}
        instances[name.strip()] = (master, pins, "." in body)
    return text, instances, aliases


# List the cells, leaving out modules that the netlist defines itself
def cell_masters(text, instances):
    defined = {name.strip() for name in re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)}
    masters = {master for master, _, _ in instances.values()} - defined
    unconnected = set(masters)
    for master, _, connected in instances.values():
        if connected:
            unconnected.discard(master)
    return masters, unconnected


# Port directions of the generated cell models
def read_directions(model_path):
    directions = {}
    module = None
    with open(model_path) as models:
        for line in models:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                directions[module] = {}
            elif words[0] in ("input", "output") and module:
                directions[module][words[-1]] = words[0]
    return directions


# Model a clock gate
# The latch is open while CLK is low, as in the kit's latch_posedge_precontrol cell.
def clock_gate_model(master):
    return "\n".join([f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      "  reg enable_latch;",
                      "  always @* if (!CLK) enable_latch = ENA | SE;",
                      "  assign GCLK = CLK & enable_latch;",
                      "endmodule", ""])


# Generate cell models from the kit's Liberty files
# Yosys turns each cell's function and ff group into a model with nonblocking flops. It has no model for the
# clock gate, so that model is written here.
def write_models(masters, model_path, work, unconnected):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    flavours = sorted({FLAVOURS[match.group(1)] for master in masters
                       for match in [re.search(r"_ASAP7_75t_(SL|L|R)$", master)] if match})
    libraries = []
    for flavour in flavours:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                raise Unrunnable(f"no {group} {flavour} Liberty file in {platform}")
            libraries.append(found[0])
    print(f"{LABEL}: cell models from {len(libraries)} Liberty files ({', '.join(flavours)})", flush=True)
    liberty_models = os.path.join(work, "liberty_models.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {liberty_models}"], os.path.join(work, "yosys.log"))
    directions = read_directions(liberty_models)

    # Add the clock gates and the cells without logic
    extra = []
    for master in sorted(masters):
        if master in directions or master.startswith("fakeram"):
            continue
        if re.match(r"ICGx\w+_ASAP7_75t_\w+$", master):
            extra.append(clock_gate_model(master))
            directions[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        elif master in unconnected:
            extra += [f"module {master} ();", "endmodule", ""]
            directions[master] = {}
        else:
            raise Unrunnable(f"no model for {master}")
    with open(model_path, "w") as models, open(liberty_models) as generated:
        models.write(generated.read())
        models.write("\n".join(extra))
    return directions


# Follow each chain back from scan_out to scan_in
# Each scan flop passes SI to QN inverted, and the flow may put buffers and inverters between flops.
def trace_chains(instances, aliases, directions):
    drivers = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                drivers[net] = (name, pin)
    scan_flops = {name for name, (master, _, _) in instances.items() if master.startswith("SDFH")}
    owner = {}
    chains = []
    for chain in range(CHAIN_COUNT):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        while net != f"scan_in[{chain}]":
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                raise Broken(f"chain {chain} stops at net {net}, which no cell drives, {len(flops)} flops back from scan_out")
            name, pin = drivers[net]
            master, pins, _ = instances[name]
            if name in scan_flops and pin == "QN":
                if name in owner:
                    raise Broken(f"flop {name} is reached from chain {owner[name]} and chain {chain}")
                owner[name] = chain
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                inversions += master.startswith(("INV", "CKINV"))
                net = pins.get("A", "")
            elif not flops and master.startswith("TIE"):
                raise Broken(f"scan_out[{chain}] is tied off, so the netlist has no chain {chain}")
            else:
                raise Broken(f"chain {chain} stops at {master} {name} (pin {pin}), {len(flops)} flops back from scan_out")
        if not flops:
            raise Broken(f"chain {chain} holds no flops")
        flops.reverse()
        chains.append((flops, inversions % 2 == 1))
        print(f"scan shift: chain {chain:2d} has {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}, "
              f"from {flops[0]} to {flops[-1]}", flush=True)
    left_out = sorted(scan_flops - set(owner))
    if left_out:
        raise Broken(f"{len(left_out)} scan flops are in no chain, for example {left_out[0]}")
    return chains


# Spoil one chain in a copy of the netlist
# The scan input case rewires one SI to its flop's own D net, which breaks the chain where the trace sees it.
# The scan enable case ties one flop's SE low, which the trace does not look at, so only the simulation finds it.
def spoil(text, instances, chains, how):
    flops, _ = chains[5]
    name = flops[len(flops) // 2]
    master, pins, _ = instances[name]
    start = text.index(f"{master} {name}" + (" " if name.startswith("\\") else ""))
    end = text.index(";", start)
    statement = text[start:end]
    if how == "scan-input":
        changed = statement.replace(f".SI({pins['SI']}", f".SI({pins['D']}", 1)
    else:
        tie = next(pins_of["L"] for master_of, pins_of, _ in instances.values() if master_of.startswith("TIELO"))
        changed = statement.replace(f".SE({pins['SE']}", f".SE({tie}", 1)
    if changed == statement:
        raise Unrunnable(f"could not spoil flop {name}")
    print(f"scan shift: spoiled the {'SI' if how == 'scan-input' else 'SE'} pin of {name} in chain 5", flush=True)
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--spoil", choices=("scan-input", "scan-enable"))
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    # Write the netlist
    netlist = os.path.join(arguments.work, "netlist.v")
    if not os.path.exists(arguments.odb):
        raise Unrunnable(f"no database {arguments.odb}")
    environment = dict(os.environ, SCAN_ODB=arguments.odb, SCAN_NETLIST=netlist)
    run(["openroad", "-no_splash", "-threads", "4", "-exit", os.path.join(ROOT, "scripts", "scan_shift_sim.tcl")],
        os.path.join(arguments.work, "openroad.log"), environment)
    text, instances, aliases = read_netlist(netlist)
    masters, unconnected = cell_masters(text, instances)
    print(f"scan shift: {len(instances)} instances of {len(masters)} masters", flush=True)

    # Build the cell models
    models = os.path.join(arguments.work, "cell_models.v")
    directions = write_models(masters, models, arguments.work, unconnected)

    # Trace the chains, spoiling one first if asked
    chains = trace_chains(instances, aliases, directions)
    if arguments.spoil:
        text = spoil(text, instances, chains, arguments.spoil)
        netlist = os.path.join(arguments.work, "netlist_spoiled.v")
        with open(netlist, "w") as spoiled:
            spoiled.write(text)
        text, instances, aliases = read_netlist(netlist)
        chains = trace_chains(instances, aliases, directions)

    # Hand the chains to the bench
    lengths = [len(flops) for flops, _ in chains]
    with open(os.path.join(arguments.work, "scan_chains.svh"), "w") as header:
        header.write(f"localparam int LongestChain = {max(lengths)};\n")
        header.write("localparam logic [16 * 16 - 1 : 0] ChainLengths = {"
                     + ", ".join(f"16'd{length}" for length in reversed(lengths)) + "};\n")
        header.write("localparam logic [15:0] ChainInverts = 16'b"
                     + "".join("1" if inverts else "0" for _, inverts in reversed(chains)) + ";\n")

    # Compile and shift
    simulation = os.path.join(arguments.work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-s", "scan_shift_bench", "-I", arguments.work, "-o", simulation,
         os.path.join(ROOT, "scripts", "scan_shift_sim.sv"), netlist, models, *MACRO_MODELS],
        os.path.join(arguments.work, "iverilog.log"), echo=False)
    lines = run(["vvp", "-n", simulation], os.path.join(arguments.work, "vvp.log"))
    print(f"scan shift: {time.time() - started:.0f} s", flush=True)
    if "scan shift bench: pass" not in lines:
        failures = [line for line in lines if line.startswith("scan shift bench: fail")]
        raise Broken(failures[0][len("scan shift bench: fail, "):] if failures else "the bench gave no result")
    print(f"SCAN SHIFT PASS: {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops shifted from scan_in "
          f"to scan_out, {sum(lengths)} flops in all")


if __name__ == "__main__":
    try:
        main()
    except Broken as reason:
        print(f"SCAN SHIFT FAIL: {reason}")
        sys.exit(1)
    except Unrunnable as reason:
        print(f"SCAN SHIFT FAIL: cannot run, {reason}")
        sys.exit(2)
