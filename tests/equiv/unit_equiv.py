#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "equiv")
RELEASE_SUFFIX = "_1_1"
CLOCK_GATE_MODEL = os.path.join(HERE, "clock_gate_model.sv")
METHODS = ("miter",)

PROVED = 0
DIFFERENT = 1
UNDECIDED = 2
NOT_RUN = 6


class NotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove the listed RTL units equal to their release 1.1 copies.")
    parser.add_argument("--list", default=os.path.join(HERE, "units.txt"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--units", nargs="*", default=[], help="only these units")
    parser.add_argument("--replace", default="", help="FILE=COPY: read COPY in place of the RTL file FILE")
    parser.add_argument("--depth", type=int, default=0, help="a bounded run of this many clock cycles instead of PDR")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def read_units(path):
    units = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 5:
                raise NotRun(f"{path}:{number}: expected unit, method, clock, reset and observe")
            name, method, clock, reset, observe = fields
            if method not in METHODS:
                raise NotRun(f"{path}:{number}: unknown method {method}")
            match = re.fullmatch(r"(\w+)=([01])", reset)
            if not match:
                raise NotRun(f"{path}:{number}: reset must read PORT=0 or PORT=1, not {reset}")
            conditions = {}
            if observe != "-":
                for pair in observe.split(","):
                    output, _, condition = pair.partition(":")
                    if not output or not condition:
                        raise NotRun(f"{path}:{number}: observe must read OUTPUT:CONDITION, not {pair}")
                    conditions[output] = condition
            units.append({"name": name, "method": method, "clock": clock, "reset": match.group(1),
                          "reset_value": match.group(2), "observe": conditions})
    return units


# ABC has hung where TMPDIR was long and TERM unset, so the solvers get a short TMPDIR.
def run(command, log_path, cwd, timeout):
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# SOURCES
# Both versions read the project's other RTL, with the clock gate replaced by its behavioural model.
def sources(unit, replace):
    rtl = os.path.join(ROOT, "rtl")
    new = replace.get(f"rtl/{unit['name']}.sv", os.path.join(rtl, unit["name"] + ".sv"))
    old = os.path.join(HERE, "release_1_1", unit["name"] + ".sv")
    for path in (new, old):
        if not os.path.exists(path):
            raise NotRun(f"missing {path}")
    others = [os.path.join(rtl, name) for name in sorted(os.listdir(rtl))
              if name.endswith(".sv") and name not in ("bf_pkg.sv", "clock_gate.sv", unit["name"] + ".sv")]
    return new, old, [os.path.join(rtl, "bf_pkg.sv")] + others + [CLOCK_GATE_MODEL]


def ports(module, files, work):
    script = os.path.join(work, f"ports_{module}.ys")
    result = os.path.join(work, f"ports_{module}.json")
    with open(script, "w") as ys:
        ys.write(f"read_slang --top {module} {' '.join(files)}\nwrite_json {result}\n")
    status = run(["yosys", "-q", "-s", script], os.path.join(work, f"ports_{module}.log"), work, 300)
    if status != 0 or not os.path.exists(result):
        raise NotRun(f"the RTL of {module} was not read, see {work}/ports_{module}.log")
    with open(result) as text:
        listed = json.load(text)["modules"][module]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in listed.items()}


# MITER
# The check counts clock edges, holds the reset for the first, and compares from the next edge on.
def write_miter(unit, port_list, path):
    name = unit["name"]
    inputs = [port for port, (direction, _) in port_list.items() if direction == "input"]
    outputs = [port for port, (direction, _) in port_list.items() if direction == "output"]
    for port in (unit["clock"], unit["reset"]):
        if port not in inputs:
            raise NotRun(f"{name} has no input {port}")
    for output, condition in unit["observe"].items():
        if output not in outputs or condition not in outputs or port_list[condition][1] != 1:
            raise NotRun(f"{name}: observe {output}:{condition} needs an output and a one-bit output")

    def declaration(port):
        width = port_list[port][1]
        return f"[{width - 1}:0] " if width > 1 else ""

    lines = [f"module {name}_miter ("]
    lines.append(",\n".join(f"  input logic {declaration(port)}{port}" for port in inputs))
    lines.append(");")
    lines.append("")
    for output in outputs:
        lines.append(f"  logic {declaration(output)}new_{output}, old_{output};")
    lines.append("  logic [1:0] edges = 2'd0;")
    lines.append("")
    for version, module in (("new", name), ("old", name + RELEASE_SUFFIX)):
        connections = [f".{port}({port})" for port in inputs] + [f".{port}({version}_{port})" for port in outputs]
        lines.append(f"  {module} u_{version} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections))
        lines.append("  );")
        lines.append("")
    lines.append(f"  always_ff @(posedge {unit['clock']}) begin")
    lines.append("    if (edges != 2'd2)")
    lines.append("      edges <= edges + 2'd1;")
    lines.append("  end")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    if (edges == 2'd0)")
    lines.append(f"      assume ({unit['reset']} == 1'b{unit['reset_value']});")
    lines.append("    if (edges != 2'd0) begin")
    for output in outputs:
        condition = unit["observe"].get(output)
        if condition:
            lines.append(f"      if (new_{condition}) assert (new_{output} == old_{output});")
        else:
            lines.append(f"      assert (new_{output} == old_{output});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as miter:
        miter.write(text)

    # Assertion lines by output, to name the output of a counterexample
    checked = {}
    for number, line in enumerate(text.splitlines(), 1):
        match = re.search(r"assert \(new_(\w+) ==", line)
        if match:
            checked[number] = match.group(1)
    return checked


# The job copies each file under a name of its own, since both versions of a unit share a file name.
def write_job(unit, files, miter, depth, path):
    engine = "abc bmc3" if depth else "abc pdr"
    mode = "bmc" if depth else "prove"
    # The clock is a free input, so a cycle takes two solver steps.
    bound = f"depth {2 * depth + 2}\n" if depth else ""
    names = [f"{index:02d}_{os.path.basename(file)}" for index, file in enumerate(files + [miter])]
    with open(path, "w") as job:
        job.write(f"[options]\nmode {mode}\n{bound}multiclock on\n\n[engines]\n{engine}\n\n"
                  f"[script]\nread_slang --top {unit['name']}_miter {' '.join(names)}\n"
                  f"prep -top {unit['name']}_miter\n\n[files]\n")
        job.write("".join(f"{name} {file}\n" for name, file in zip(names, files + [miter])))


def prove(unit, arguments, replace):
    name = unit["name"]
    work = os.path.join(os.path.realpath(arguments.work), name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    started = time.monotonic()
    kind = f"bounded to {arguments.depth} cycles" if arguments.depth else "unbounded (PDR)"
    try:
        new, old, common = sources(unit, replace)
        new_ports = ports(name, [common[0], new] + common[1:], work)
        old_ports = ports(name + RELEASE_SUFFIX, [common[0], old] + common[1:], work)
        if new_ports != old_ports:
            raise NotRun("the ports differ from release 1.1")
        miter = os.path.join(work, f"{name}_miter.sv")
        checked = write_miter(unit, new_ports, miter)
        write_job(unit, [common[0], new, old] + common[1:], miter, arguments.depth, os.path.join(work, "miter.sby"))
    except NotRun as error:
        return NOT_RUN, f"unit-equiv {name}: NOT RUN, {error}"

    status = run(["sby", "-f", "miter.sby"], os.path.join(work, "sby.log"), work, arguments.timeout)
    seconds = time.monotonic() - started
    shown = os.path.relpath(new, ROOT) if new.startswith(ROOT + os.sep) else new
    observed = ", ".join(f"{output} where {condition}" for output, condition in unit["observe"].items())
    scope = f"outputs equal in every cycle after reset{', ' + observed if observed else ''}"
    if status is None:
        return UNDECIDED, f"unit-equiv {name}: TIMED OUT after {seconds:.0f} s, {shown}; see {work}/sby.log"

    log = open(os.path.join(work, "sby.log")).read()
    verdict = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    verdict = verdict[-1][0] if verdict else "NO RESULT"
    failed = sorted({checked[int(line)] for line in re.findall(rf"{name}_miter\.sv:(\d+)", log)
                     if int(line) in checked})
    steps = re.findall(r"failed assertion .* step (\d+)", log)
    line = f"unit-equiv {name}: {verdict} (sby exit {status}) in {seconds:.0f} s, {kind}, {shown} against release 1.1"
    if verdict == "PASS" and status == 0:
        return PROVED, f"{line}; {scope}"
    if verdict == "FAIL":
        where = ", ".join(failed) if failed else "an assertion that the log does not name"
        step = f" in solver step {steps[-1]}" if steps else ""
        return DIFFERENT, f"{line}; differs at {where}{step}; see {work}/sby.log"
    return UNDECIDED, f"{line}; no proof; see {work}/sby.log"


def main():
    arguments = parse_arguments()
    replace = {}
    if arguments.replace:
        file, _, copy = arguments.replace.partition("=")
        replace[file] = os.path.realpath(copy)
    missing = [tool for tool in ("yosys", "sby", "yosys-abc") if shutil.which(tool) is None]
    if missing:
        print(f"unit-equiv: NOT RUN, missing tool: {' '.join(missing)}")
        sys.exit(NOT_RUN)
    try:
        units = read_units(arguments.list)
    except (NotRun, OSError) as error:
        print(f"unit-equiv: NOT RUN, {error}")
        sys.exit(NOT_RUN)
    if arguments.units:
        unknown = set(arguments.units) - {unit["name"] for unit in units}
        if unknown:
            print(f"unit-equiv: NOT RUN, not listed: {' '.join(sorted(unknown))}")
            sys.exit(NOT_RUN)
        units = [unit for unit in units if unit["name"] in arguments.units]
    for file in replace:
        if not any(file == f"rtl/{unit['name']}.sv" for unit in units):
            print(f"unit-equiv: NOT RUN, {file} is no listed unit's file")
            sys.exit(NOT_RUN)

    # Each proof runs one solver, so the units share the threads.
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        results = list(pool.map(lambda unit: prove(unit, arguments, replace), units))
    for _, line in results:
        print(line)
    worst = max(status for status, _ in results)
    proved = sum(1 for status, _ in results if status == PROVED)
    print(f"unit-equiv: {proved} of {len(results)} units proved equal to release 1.1")
    sys.exit(worst)


if __name__ == "__main__":
    main()
