# Reset unknown-state simulation
import argparse
import glob
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim as cells

cells.LABEL = "reset x"
ROOT = cells.ROOT
BENCH = os.path.join(ROOT, "scripts", "reset_x_sim.sv")


# Copy the RTL with the error flag behind irq_error left out of the reset
def spoil_rtl(work):
    spoiled = os.path.join(work, "rtl_spoiled")
    shutil.rmtree(spoiled, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), spoiled)
    path = os.path.join(spoiled, "addax_input.sv")
    with open(path) as source:
        text = source.read()
    changed, count = re.subn(r"if \(reset\) begin\s*error_flag <= 1'b0;\s*end else ", "", text)
    if count != 1:
        raise cells.Unrunnable("the reset branch of the error flag was not found in addax_input.sv")
    with open(path, "w") as source:
        source.write(changed)
    print(f"reset x: {path} no longer resets the error flag behind irq_error", flush=True)
    return spoiled


# Compile and run the bench on one design
def simulate(name, sources, work):
    print(f"reset x: {name} run", flush=True)
    simulation = os.path.join(work, f"{name.replace(' ', '_')}.vvp")
    cells.run(["iverilog", "-g2012", "-s", "reset_x_bench", "-o", simulation, BENCH, *sources],
              os.path.join(work, f"{name.replace(' ', '_')}_iverilog.log"), echo=False)
    lines = cells.run(["vvp", "-n", simulation], os.path.join(work, f"{name.replace(' ', '_')}_vvp.log"))
    if "reset x bench: pass" in lines:
        return []
    failures = [line[len("reset x bench: fail, "):] for line in lines if line.startswith("reset x bench: fail, ")]
    return [f"{name} run, {failure}" for failure in failures] or [f"{name} run gave no result"]


# List the constructs that Icarus refused
def refused_constructs(log_path):
    refused = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"(\S+?):(\d+): error: (.*)", line.strip())
            if match:
                places = refused.setdefault(match.group(3), [])
                place = f"{os.path.basename(match.group(1))}:{match.group(2)}"
                if place not in places:
                    places.append(place)
    return refused


# Elaborate the RTL with the synthesis front end
# Yosys reads the RTL as synthesis does and turns its processes into flops and multiplexers, but neither
# optimizes nor maps it, so the unknown values of the flops travel as the RTL would carry them.
def elaborate(rtl, work):
    stub = os.path.join(work, "clock_gate_stub.v")
    with open(stub, "w") as source:
        source.write("(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    elaborated = os.path.join(work, "elaborated.v")
    sources = " ".join(sorted(glob.glob(os.path.join(rtl, "*.sv"))) + cells.MACRO_MODELS)
    cells.run(["yosys", "-q", "-p", f"read_verilog -sv {stub}; read_slang {sources} --top addax_vwp; "
               f"hierarchy -top addax_vwp; proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}"],
              os.path.join(work, "yosys_elaborate.log"))
    return elaborated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "reset"))
    parser.add_argument("--netlist", help="synthesized netlist for a further run")
    parser.add_argument("--spoil", choices=("unreset-output",))
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    # Write the clock gate model
    clock_gate = os.path.join(arguments.work, "clock_gate_model.v")
    with open(clock_gate, "w") as model:
        model.write(cells.clock_gate_model("ICGx1_ASAP7_75t_L"))

    # Run the RTL
    rtl = spoil_rtl(arguments.work) if arguments.spoil else os.path.join(ROOT, "rtl")
    rtl_files = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    if not rtl_files or not cells.MACRO_MODELS:
        raise cells.Unrunnable("no RTL or no macro models")
    runs = []
    try:
        failures = simulate("RTL", [*rtl_files, *cells.MACRO_MODELS, clock_gate], arguments.work)
        runs.append("RTL")
    except cells.Unrunnable:
        refused = refused_constructs(os.path.join(arguments.work, "RTL_iverilog.log"))
        if not refused:
            raise
        print("reset x: Icarus cannot read the RTL:", flush=True)
        for message, places in refused.items():
            print(f"reset x:   {message} ({', '.join(places[:4])}{', ...' if len(places) > 4 else ''})", flush=True)
        print("reset x: falling back to the RTL as elaborated by yosys", flush=True)
        failures = simulate("elaborated RTL", [elaborate(rtl, arguments.work), clock_gate], arguments.work)
        runs.append("elaborated RTL (Icarus cannot read the RTL)")

    # Run the synthesized netlist
    if arguments.netlist:
        if not os.path.exists(arguments.netlist):
            raise cells.Unrunnable(f"no netlist {arguments.netlist}")
        text, instances, _ = cells.read_netlist(arguments.netlist)
        masters, unconnected = cells.cell_masters(text, instances)
        models = os.path.join(arguments.work, "cell_models.v")
        cells.write_models(masters, models, arguments.work, unconnected)
        failures += simulate("netlist", [arguments.netlist, models, *cells.MACRO_MODELS], arguments.work)
        runs.append("netlist")
    print(f"reset x: {time.time() - started:.0f} s", flush=True)

    # Report
    if failures:
        for failure in failures:
            print(f"RESET X FAIL: {failure}")
        sys.exit(1)
    print(f"RESET X PASS: {' and '.join(runs)} runs, no control output unknown from reset cycle 3 on")


if __name__ == "__main__":
    try:
        main()
    except cells.Unrunnable as reason:
        print(f"RESET X FAIL: cannot run, {reason}")
        sys.exit(2)
