# Memory BIST fault simulation
import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim as cells

cells.LABEL = "bist faults"
ROOT = cells.ROOT
BENCH = os.path.join(ROOT, "scripts", "bist_fault_sim.sv")

# End of the test
# The internal reset ends after cycle 2 (Addax-VWP interface, section Reset), and March C- then takes 2,818 cycles
# to bist_done (Addax-VWP specification, section Memory BIST).
RESET_CYCLES = 2
TEST_CYCLES = 2818
DONE_CYCLE = RESET_CYCLES + TEST_CYCLES
MACRO_COUNT = 10

# Geometry of each wrapper's macro, in words and bits
WRAPPERS = {"addax_sram_256x64": (256, 64), "addax_sram_64x256": (64, 256), "addax_sram_64x28": (64, 28)}

# The macro whose mismatch line the spoiled design cuts
SPOILED_MACRO = "u_return_map.u_return_bank2.u_macro"

# Simulations that run side by side, one thread each, and the time that one may take
PARALLEL = 4
CASE_SECONDS = 300


# Drop the comments of a source
def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


# Find the macros from the wrapper instances in the RTL
# Each macro's path is the unit's instance in the top, the wrapper's instance in the unit and the macro's instance
# in the wrapper.
def find_macros(rtl):
    sources = {}
    for path in sorted(glob.glob(os.path.join(rtl, "*.sv"))):
        with open(path) as source:
            text = strip_comments(source.read())
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if module:
            sources[module.group(1)] = text
    if "addax_vwp" not in sources:
        raise cells.Unrunnable(f"no top module addax_vwp in {rtl}")
    macros = []
    for unit, text in sources.items():
        for wrapper, instance in re.findall(r"^\s*(addax_sram_\w+)\s+(u_\w+)\s*\(", text, re.M):
            if wrapper not in WRAPPERS or wrapper not in sources:
                raise cells.Unrunnable(f"{unit} holds {instance}, a wrapper {wrapper} of no known size")
            inner = re.findall(r"^\s*(fakeram\w+)\s+(u_\w+)\s*\(", sources[wrapper], re.M)
            units = re.findall(rf"^\s*{unit}\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(",
                               sources["addax_vwp"], re.M)
            if len(inner) != 1 or len(units) != 1:
                raise cells.Unrunnable(f"cannot place {instance} of {unit} in the hierarchy")
            words, bits = WRAPPERS[wrapper]
            macros.append({"path": f"{units[0]}.{instance}.{inner[0][1]}", "unit": unit, "instance": instance,
                           "words": words, "bits": bits, "order": sources["addax_vwp"].index(f" {units[0]} ")})
    macros.sort(key=lambda macro: (macro["order"], macro["instance"]))
    if len(macros) != MACRO_COUNT:
        raise cells.Unrunnable(f"the RTL holds {len(macros)} macros, not the {MACRO_COUNT} of the specification")
    return macros


# Choose one stuck bit in each macro
# The word steps through the first, last and middle address and the bit through the middle, lowest and highest,
# and the stuck value alternates, so that both read elements of the march and the address ends are used.
def plan_faults(macros):
    for index, macro in enumerate(macros):
        macro["word"] = (0, macro["words"] - 1, macro["words"] // 2)[index % 3]
        macro["bit"] = (macro["bits"] // 2, 0, macro["bits"] - 1)[index % 3]
        macro["value"] = 1 - index % 2


# Write stubs of the macros for the synthesis front end
# The macros stay instances, so that the simulation takes the models with their fault hook.
def write_stubs(work):
    stubs = os.path.join(work, "stubs.v")
    with open(stubs, "w") as stub:
        stub.write("(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
        for path in cells.MACRO_MODELS:
            with open(path) as model:
                header = re.search(r"^module\s+\w+\s*\(.*?\);", model.read(), re.S | re.M)
            if not header:
                raise cells.Unrunnable(f"no module header in {path}")
            stub.write(f"(* blackbox *)\n{header.group(0)}\nendmodule\n")
    return stubs


# Elaborate the RTL with the synthesis front end
# Icarus cannot read the RTL's generate and constant-index constructs, so yosys reads it as synthesis does and
# turns its processes into flops and multiplexers, without optimizing or mapping it.
def elaborate(rtl, work):
    elaborated = os.path.join(work, "elaborated.v")
    sources = " ".join(sorted(glob.glob(os.path.join(rtl, "*.sv"))))
    cells.run(["yosys", "-q", "-p", f"read_verilog -sv {write_stubs(work)}; read_slang {sources} --top addax_vwp; "
               f"hierarchy -top addax_vwp; proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}"],
              os.path.join(work, "yosys_elaborate.log"))
    return elaborated


# Copy the RTL with the mismatch line of one wrapper tied to 0
def spoil_rtl(work, macro):
    spoiled = os.path.join(work, "rtl_spoiled")
    shutil.rmtree(spoiled, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), spoiled)
    path = os.path.join(spoiled, f"{macro['unit']}.sv")
    with open(path) as source:
        text = source.read()
    statement = re.search(rf"^\s*addax_sram_\w+\s+{macro['instance']}\s*\((.*?)\);\n", text, re.S | re.M)
    if not statement:
        raise cells.Unrunnable(f"no instance {macro['instance']} in {path}")
    pin = re.search(r"\.bist_mismatch\s*\(([^()]+)\)", statement.group(1))
    if not pin:
        raise cells.Unrunnable(f"{macro['instance']} in {path} has no bist_mismatch connection")
    body = statement.group(0).replace(pin.group(0), ".bist_mismatch ()")
    body += f"\n  assign {pin.group(1).strip()} = 1'b0;\n"
    with open(path, "w") as source:
        source.write(text[:statement.start()] + body + text[statement.end():])
    print(f"bist faults: {path} ties {pin.group(1).strip()}, the mismatch line of {macro['path']}, to 0", flush=True)
    return spoiled


# Tie the mismatch line of one wrapper to 0 in a copy of the netlist
# A netlist that keeps the hierarchy has the wrapper's instance, whose bist_mismatch pin is left open while its net
# is tied. A flat netlist names the wrapper's mismatch net after one of its hierarchical names, and every cell input
# on that net is tied instead.
def spoil_netlist(netlist, work, macro, directions):
    with open(netlist) as source:
        text = source.read()
    instance = macro["instance"]
    statement = re.search(rf"^\s*\S+\s+{instance}\s*\((.*?)\);\n", text, re.S | re.M)
    if statement:
        pin = re.search(r"\.bist_mismatch\s*\((\s*\\\S+\s|[^()]+)\)", statement.group(1))
        end = text.find("endmodule", statement.end())
        if not pin or end < 0:
            raise cells.Unrunnable(f"{instance} in {netlist} has no bist_mismatch connection")
        net = pin.group(1).strip()
        body = statement.group(0).replace(pin.group(0), ".bist_mismatch()")
        changed = (text[:statement.start()] + body + text[statement.end():end] + f"  assign {net} = 1'b0;\n"
                   + text[end:])
        print(f"bist faults: the bist_mismatch pin of {instance} is left open and its net {net} tied to 0", flush=True)
    else:
        changed, net, count = tie_flat_net(text, macro, directions)
        print(f"bist faults: {count} cell inputs on {net}, the mismatch line of {macro['path']}, tied to 0", flush=True)
    spoiled = os.path.join(work, "netlist_spoiled.v")
    with open(spoiled, "w") as target:
        target.write(changed)
    return spoiled


# Name the mismatch net of one wrapper at each level of the RTL
def mismatch_names(macro):
    with open(os.path.join(ROOT, "rtl", f"{macro['unit']}.sv")) as source:
        unit_text = strip_comments(source.read())
    with open(os.path.join(ROOT, "rtl", "addax_vwp.sv")) as source:
        top_text = strip_comments(source.read())
    unit_instance, instance, _ = macro["path"].split(".")
    names = [f"{unit_instance}/{instance}/bist_mismatch"]
    wrapper = re.search(rf"\b{instance}\s*\((.*?)\);", unit_text, re.S)
    inner = re.search(r"\.bist_mismatch\s*\(\s*(\w+)\s*(\[\d+\])?\s*\)", wrapper.group(1)) if wrapper else None
    if not inner:
        return names
    names.append(f"{unit_instance}/{inner.group(1)}{inner.group(2) or ''}")
    unit = re.search(rf"\b{unit_instance}\s*\((.*?)\);", top_text, re.S)
    outer = re.search(rf"\.{inner.group(1)}\s*\(\s*(\w+)\s*\)", unit.group(1)) if unit else None
    if outer:
        names.append(f"{outer.group(1)}{inner.group(2) or ''}")
    return names


# Tie every cell input on the wrapper's mismatch net in a flat netlist
def tie_flat_net(text, macro, directions):
    names = mismatch_names(macro)
    found = []
    for name in names:
        written = re.escape(f"\\{name} ") if re.search(r"[^\w]", name) else rf"{name}\b"
        if re.search(rf"^\s*wire\s+{written}", text, re.M):
            found.append((name, written))
    if len(found) != 1:
        raise cells.Unrunnable(f"{len(found)} of the nets {', '.join(names)} are in the netlist, not one")
    name, written = found[0]
    if re.search(rf"^\s*assign\b[^;]*{written}", text, re.M):
        raise cells.Unrunnable(f"net {name} is assigned, so its cell inputs are not all of its loads")
    pin_pattern = rf"\.(\w+)\(\s*{written}\s*\)"
    count = 0

    # Tie each input pin on the net, leaving its driver in place
    def tie_statement(statement):
        master = statement.group(2)

        def tie_pin(pin):
            nonlocal count
            if directions.get(master, {}).get(pin.group(1)) != "input":
                return pin.group(0)
            count += 1
            return f".{pin.group(1)}(1'b0)"

        return f"{statement.group(1)}{master} {statement.group(3)}{re.sub(pin_pattern, tie_pin, statement.group(4))};"

    changed = re.sub(rf"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*(\([^;]*?{written}[^;]*\));", tie_statement, text,
                     flags=re.M)
    if count == 0:
        raise cells.Unrunnable(f"no cell input on net {name}")
    return changed, name, count


# Compile the bench once for one design
def compile_bench(name, sources, work):
    simulation = os.path.join(work, f"{name}.vvp")
    print(f"bist faults: compiling the {name} bench", flush=True)
    cells.run(["iverilog", "-g2012", "-s", "bist_fault_bench", "-o", simulation, BENCH, *sources],
              os.path.join(work, f"{name}_iverilog.log"), echo=False)
    return simulation


# Run one case and read its lines
# Cases run side by side, so each keeps its output in its own log and prints nothing.
def run_case(simulation, work, case):
    log = os.path.join(work, f"{case['label']}.log")
    with open(log, "w") as output:
        try:
            process = subprocess.run(["timeout", str(CASE_SECONDS), "vvp", "-n", simulation, *case["plusargs"]],
                                     stdout=output, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise cells.Unrunnable("timeout is not installed")
    if process.returncode == 124:
        raise cells.Unrunnable(f"vvp ran past {CASE_SECONDS} s (see {log})")
    if process.returncode == 127:
        raise cells.Unrunnable("vvp is not installed")
    if process.returncode != 0:
        raise cells.Unrunnable(f"vvp stopped with status {process.returncode} (see {log})")
    with open(log) as output:
        lines = output.read().splitlines()
    armed = []
    result = None
    problems = []
    finished = False
    for line in lines:
        if line.startswith("bist fault: armed in "):
            armed.append(line[len("bist fault: armed in "):].split(",")[0])
        elif line.startswith("bist fault bench: fail, "):
            problems.append(line[len("bist fault bench: fail, "):])
        elif match := re.match(r"bist fault bench: bist_done rose at the edge that ends cycle (\d+) after reset, "
                               r"bist_fail (\S)$", line):
            result = (int(match.group(1)), match.group(2))
        elif line in ("bist fault bench: finished", "bist fault bench: fail"):
            finished = True
        elif not (line.startswith("bist fault bench: rst_n low ") or re.search(r": \$finish called at \d+", line)):
            problems.append(f"unexpected line '{line}' (see {log})")
    if not finished:
        problems.append(f"the bench did not finish (see {log})")
    return armed, result, problems


# Judge one case against what it must show
def judge(case, armed, result, problems):
    macro = case["macro"]
    wanted = "1" if macro else "0"
    failures = list(problems)
    if macro and len(armed) != 1:
        failures.append(f"{len(armed)} macro instances took the fault {macro['path']}, not one"
                        + (f" ({', '.join(armed)})" if armed else ""))
    elif macro and not re.sub(r"[\\ ]", "", armed[0]).replace("/", ".").endswith("." + macro["path"]):
        failures.append(f"the fault for {macro['path']} was taken by {armed[0]}")
    elif not macro and armed:
        failures.append(f"a fault was taken by {', '.join(armed)} without +bist_fault")
    if result is None:
        failures.append("no bist_done")
    else:
        if result[0] != DONE_CYCLE:
            failures.append(f"bist_done rose at cycle {result[0]} after reset, not at cycle {DONE_CYCLE}")
        if result[1] != wanted:
            failures.append(f"bist_fail {result[1]} at bist_done, not {wanted}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "bist_faults"))
    parser.add_argument("--netlist", help="netlist to simulate in place of the RTL")
    parser.add_argument("--spoil", choices=("cut-mismatch",))
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    # List the macros and plan a stuck bit in each
    macros = find_macros(os.path.join(ROOT, "rtl"))
    plan_faults(macros)
    spoiled = next(macro for macro in macros if macro["path"] == SPOILED_MACRO) if arguments.spoil else None

    # Build the design
    if arguments.netlist:
        if not os.path.exists(arguments.netlist):
            raise cells.Unrunnable(f"no netlist {arguments.netlist}")
        text, instances, _ = cells.read_netlist(arguments.netlist)
        masters, unconnected = cells.cell_masters(text, instances)
        models = os.path.join(arguments.work, "cell_models.v")
        directions = cells.write_models(masters, models, arguments.work, unconnected)
        netlist = spoil_netlist(arguments.netlist, arguments.work, spoiled, directions) if spoiled else arguments.netlist
        design = "spoiled netlist" if spoiled else "netlist"
        sources = [netlist, models, *cells.MACRO_MODELS]
    else:
        rtl = spoil_rtl(arguments.work, spoiled) if spoiled else os.path.join(ROOT, "rtl")
        clock_gate = os.path.join(arguments.work, "clock_gate_model.v")
        with open(clock_gate, "w") as model:
            model.write(cells.clock_gate_model("ICGx1_ASAP7_75t_L"))
        design = "spoiled RTL" if spoiled else "RTL"
        sources = [elaborate(rtl, arguments.work), clock_gate, *cells.MACRO_MODELS]
    simulation = compile_bench(design.replace(" ", "_"), sources, arguments.work)

    # Run the fault-free case and one stuck bit in each macro
    cases = [{"label": "fault_free", "macro": None, "plusargs": []}]
    for macro in macros:
        cases.append({"label": macro["path"].replace(".", "_"), "macro": macro,
                      "plusargs": [f"+bist_fault={macro['path']}", f"+bist_fault_word={macro['word']}",
                                   f"+bist_fault_bit={macro['bit']}", f"+bist_fault_value={macro['value']}"]})
    print(f"bist faults: {len(cases)} {design} runs, {PARALLEL} at a time, logs in {arguments.work}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(PARALLEL) as pool:
        outcomes = list(pool.map(lambda case: run_case(simulation, arguments.work, case), cases))

    # Report each case
    raised = 0
    missed = []
    failures = []
    for case, (armed, result, problems) in zip(cases, outcomes):
        macro = case["macro"]
        what = (f"{macro['path']} bit {macro['bit']} of word {macro['word']} stuck at {macro['value']}" if macro
                else "no fault")
        seen = f"bist_done at cycle {result[0]}, bist_fail {result[1]}" if result else "no bist_done"
        case_failures = judge(case, armed, result, problems)
        print(f"bist faults: {design}, {what}: {seen}, {'FAIL, ' + '; '.join(case_failures) if case_failures else 'pass'}",
              flush=True)
        if macro and result and result[1] == "1":
            raised += 1
        elif macro and result:
            missed.append(macro["path"])
        failures += [f"{what}: {failure}" for failure in case_failures]
    print(f"bist faults: {time.time() - started:.0f} s", flush=True)

    # Give the verdict
    others = len(failures) - len(missed)
    if failures:
        print(f"BIST FAULTS FAIL: {design} run, {raised} of {MACRO_COUNT} planted faults raise bist_fail"
              + (f", missed {', '.join(missed)}" if missed else "")
              + (f", {others} other failure{'s' if others > 1 else ''}" if others else ""))
        sys.exit(1)
    print(f"BIST FAULTS PASS: {design} run, {raised} of {MACRO_COUNT} planted faults raise bist_fail, "
          f"fault-free run keeps it at 0, bist_done at cycle {DONE_CYCLE} after reset")


if __name__ == "__main__":
    try:
        main()
    except cells.Unrunnable as reason:
        print(f"BIST FAULTS FAIL: cannot run, {reason}")
        sys.exit(2)
