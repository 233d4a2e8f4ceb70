import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

PREPARATION_FAILED = 6
TIMED_OUT = 7

SCAN_CELL = re.compile(r"^\s*SDF\w*\s", re.MULTILINE)
SWAPPABLE_GATE = re.compile(r"^(\s*)(AND|OR)(2x2_ASAP7_75t_(?:L|R|SL))(\s+)(\S+)", re.MULTILINE)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove a netlist of one level equal to its RTL.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--macros", default="")
    parser.add_argument("--blackboxes", default="")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--memory", type=int, default=8)
    parser.add_argument("--scan", choices=["auto", "on", "off"], default="auto")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-outputs", default="scan_out")
    parser.add_argument("--mutate", action="store_true")
    return parser.parse_args()


def fail(level, message):
    print(f"equiv {level}: NOT RUN, {message}")
    sys.exit(PREPARATION_FAILED)


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def quoted_list(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def top_module_span(text, top):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.MULTILINE)
    if not match:
        return None
    end = text.find("endmodule", match.end())
    return match.start(), (len(text) if end < 0 else end)


# SCAN OUTPUTS
# The chains drive the scan outputs once they are stitched, so these ports leave both designs.
def remove_outputs(text, top, ports):
    span = top_module_span(text, top)
    if span is None:
        raise ValueError(f"module {top} not found in the netlist")
    body = text[span[0]:span[1]]

    header_end = body.index(";")
    header = body[:header_end]
    open_paren = header.index("(")
    names = [name.strip() for name in header[open_paren + 1:header.rindex(")")].split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"port {port} is not in the port list of {top}")
    kept = [name for name in names if name not in ports]
    header = header[:open_paren + 1] + ", ".join(kept) + ")"
    rest = body[header_end:]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        if not declaration.search(rest):
            raise ValueError(f"no output declaration of {port} in {top}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.MULTILINE)
        if wire.search(rest):
            rest = declaration.sub("", rest, count=1)
        else:
            rest = declaration.sub(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", rest, count=1)

    return text[:span[0]] + header + rest + text[span[1]:]


# GATE SWAP
# The first two-input AND or OR becomes the other, which keeps the pins and changes the function.
def swap_gate(text):
    match = SWAPPABLE_GATE.search(text)
    if not match:
        raise ValueError("no AND2x2 or OR2x2 cell to swap")
    function = "OR" if match.group(2) == "AND" else "AND"
    replacement = match.group(1) + function + match.group(3) + match.group(4) + match.group(5)
    swapped = f"{match.group(5)} {match.group(2)}{match.group(3)} -> {function}{match.group(3)}"
    return text[:match.start()] + replacement + text[match.end():], swapped


def run(command, log_path, cwd, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def main():
    arguments = parse_arguments()
    level = arguments.level
    started = time.monotonic()

    # PATHS
    # The checker refuses any path through a symbolic link, and build/ is one, so every path is resolved first.
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    netlist = os.path.realpath(arguments.netlist)
    files = [os.path.realpath(path) for path in arguments.files.split()]
    libraries = [os.path.realpath(path) for path in arguments.libs.split() + arguments.macros.split()]
    stages = os.path.realpath(arguments.stages) if arguments.stages else ""
    clocks = arguments.clocks.split()
    for path in [netlist] + files + libraries + ([stages] if stages else []):
        if not os.path.exists(path):
            fail(level, f"missing input {path}")
    if not clocks:
        fail(level, "no clock given")

    # WORKING FOLDER
    os.makedirs(work, exist_ok=True)
    shutil.rmtree(inputs, ignore_errors=True)
    for name in ["job.yaml", "report.json", "eqcheck.log", "run.log", "ref.log"]:
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.makedirs(inputs)

    # NETLIST COPY
    with open(netlist) as source:
        text = source.read()
    scan = arguments.scan == "on" or (arguments.scan == "auto" and SCAN_CELL.search(text) is not None)
    scan_outputs = arguments.scan_outputs.split() if scan else []
    try:
        if scan_outputs:
            text = remove_outputs(text, level, scan_outputs)
        swapped = ""
        if arguments.mutate:
            text, swapped = swap_gate(text)
    except ValueError as error:
        fail(level, str(error))
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)
    if stages:
        shutil.copytree(stages, os.path.join(inputs, "stages"))

    # REFERENCE
    command = ["gatesyn", "ref", "--top", level, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", str(arguments.threads)]
    for library in libraries:
        command += ["--lib", library]
    for module in arguments.blackboxes.split():
        command += ["--blackbox", module]
    for port in scan_outputs:
        command += ["--remove-port", port]
    status = run(command + files, os.path.join(work, "ref.log"), work, 600)
    if status != 0 or not os.path.exists(os.path.join(inputs, "ref.v.boxes")):
        fail(level, f"the reference was not written (exit {status}), see {work}/ref.log")

    # JOB
    # Several clocks need the control rule off, so glitches and clock crossings are left to other checks.
    job = [
        "input_paths:",
        "  - " + quoted_list(["in/ref.v", "in/ref.v.boxes"]),
        "  - " + quoted_list(["in/net.v", "in/ref.v.boxes"]),
        f"verilog_design1_top: {quoted(level)}",
        f"verilog_design2_top: {quoted(level)}",
        f"liberty_files: {quoted_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted_list(clocks)}",
    ]
    if len(clocks) > 1:
        job.append("control_rule: off")
    if scan:
        job.append("constants: {" + quoted(arguments.scan_enable) + ": 0}")
    if stages:
        job.append("hints: " + quoted_list(["in/stages"]))
    job += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"budget_rss_gb: {arguments.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job_file:
        job_file.write("\n".join(job) + "\n")

    # CHECK
    # The process group is killed a little after the checker's own budget, so that a hung run still ends as a failure.
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), work, arguments.wall + 300)
    seconds = time.monotonic() - started

    # RESULT
    report = {}
    report_path = os.path.join(work, "report.json")
    if os.path.exists(report_path):
        with open(report_path) as report_file:
            try:
                report = json.load(report_file)
            except json.JSONDecodeError:
                report = {}
    verdict = report.get("verdict", "NO REPORT")
    boxes = report.get("counted", {}).get("box_pins_compared", "?")
    outputs = report.get("counted", {}).get("outputs_compared", "?")
    notes = []
    if scan:
        notes.append(f"{arguments.scan_enable} held at 0 and {' '.join(scan_outputs)} left out")
    if len(clocks) > 1:
        notes.append("control rule off")
    if swapped:
        notes.append(f"gate {swapped}")
    if report.get("why"):
        notes.append(report["why"])
    detail = f"; {'; '.join(notes)}" if notes else ""
    shown = os.path.join(inputs, "net.v") if arguments.mutate else os.path.relpath(arguments.netlist)

    if status is None:
        print(f"equiv {level}: TIMED OUT after {seconds:.0f} s, {shown}{detail}; see {work}/run.log")
        sys.exit(TIMED_OUT)
    line = (f"equiv {level}: {verdict} (exit {status}) in {seconds:.0f} s, {shown}, "
            f"{outputs} outputs and {boxes} box pins{detail}; see {work}/eqcheck.log")

    if arguments.mutate:
        rejected = status == 1
        print(line + ("; the swapped gate was found, as it must be" if rejected else "; the swapped gate was NOT found"))
        sys.exit(0 if rejected else 1)

    print(line)
    if status == 0 and verdict == "EQUIVALENT":
        sys.exit(0)
    sys.exit(status if status else 1)


if __name__ == "__main__":
    main()
