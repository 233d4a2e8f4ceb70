import argparse
import filecmp
import json
import os
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"metal_eco_signoff: {message}")


def patched(path, tree):
    """The rehearsal's copy of a project file where the patch changed it, else the file itself."""
    copy = os.path.join(tree, path)
    if os.path.isfile(copy) and not filecmp.cmp(path, copy, shallow=False):
        return copy
    return path


def set_key(text, table, key, value):
    """The configuration text with one key of one table given a new string value."""
    lines = text.split("\n")
    current = ""
    for number, line in enumerate(lines):
        header = re.match(r"\s*\[([^\[\]]+)\]\s*$", line)
        if header:
            current = header.group(1).strip()
            continue
        if re.match(r"\s*\[\[", line):
            current = None
            continue
        match = re.match(rf"(\s*{re.escape(key)}\s*=\s*)\"[^\"]*\"(.*)$", line)
        if match and current == table:
            lines[number] = f'{match.group(1)}"{value}"{match.group(2)}'
            return "\n".join(lines)
    fail(f"no key {key} in table [{table}]")


def toml_value(value):
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    fail(f"value {value!r} has no form here")


def main():
    parser = argparse.ArgumentParser(description="sign-off configuration of a metal-only ECO rehearsal")
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, help="the rehearsal's folder, relative to the project's root")
    parser.add_argument("--frozen", required=True, help="the rehearsal's [frozen] settings, without start")
    parser.add_argument("--base", help="the sign-off configuration to start from (default signoff/LEVEL.toml)")
    args = parser.parse_args()
    folder = args.folder.rstrip("/")
    base = args.base or f"signoff/{args.level}.toml"
    with open(base) as stream:
        base_text = stream.read()
    config = tomllib.loads(base_text)
    if "frozen" in config:
        fail(f"{base} already has a [frozen] table")
    files = config.get("files", {})
    for key in ("synth", "def", "gds"):
        if not str(files.get(key, "")).startswith(f"build/{args.level}/"):
            fail(f"{base} is no configuration of {args.level}: its {key} is {files.get(key)!r}")
    tree = os.path.join(folder, "tree")
    for path in (f"{folder}/base/final.def", f"{folder}/metal_eco/metal_eco.def", f"{folder}/metal_eco/metal_eco.gds",
                 f"{folder}/{args.level}/synth/synth.v"):
        if not os.path.isfile(path):
            fail(f"no {path}")

    # DESIGN DESCRIPTION
    # The patched copies of the RTL and of the benches stand in for the project's files.
    with open(config["design"]) as stream:
        design = json.load(stream)
    design["files"] = [patched(path, tree) for path in design["files"]]

    # Where the patch changes the bench's vectors, a copy of the bench reads them from the rehearsal.
    cases = "tests/cases"
    if "data" in design["bench"] and cases in design["bench"]["data"] and os.path.isdir(os.path.join(tree, cases)):
        fresh = os.path.join(tree, cases)
        changed_cases = [name for name in sorted(os.listdir(cases)) if name.endswith((".stim", ".beam"))
                         and not filecmp.cmp(os.path.join(cases, name), os.path.join(fresh, name), shallow=False)]
        if changed_cases:
            readers = 0
            for path in design["bench"]["files"]:
                with open(path) as stream:
                    text = stream.read()
                if f'"{cases}/"' in text:
                    readers += 1
                    with open(os.path.join(tree, path), "w") as stream:
                        stream.write(text.replace(f'"{cases}/"', f'"{fresh}/"'))
            if not readers:
                fail(f"no file of the bench reads its vectors from {cases}")
            design["bench"]["data"] = [fresh if path == cases else path for path in design["bench"]["data"]]
            print(f"metal_eco_signoff: the bench reads {fresh}, where {', '.join(changed_cases)} changed")
    design["bench"]["files"] = [patched(path, tree) for path in design["bench"]["files"]]
    changed = [path for path in design["files"] + design["bench"]["files"] if path.startswith(tree)]
    if not changed:
        fail("the patch changes no RTL or bench file of the level")
    os.makedirs(f"{folder}/designs", exist_ok=True)
    design_path = f"{folder}/designs/{os.path.basename(config['design'])}"
    with open(design_path, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")

    # CONFIGURATION
    # A whole copy of the base configuration, since included files cannot override each other.
    text = re.sub(r'(?m)^design\s*=\s*"[^"]*"', f'design = "{design_path}"', base_text, count=1)
    text = set_key(text, "files", "synth", f"{folder}/{args.level}/synth/synth.v")
    text = set_key(text, "files", "def", f"{folder}/metal_eco/metal_eco.def")
    text = set_key(text, "files", "gds", f"{folder}/metal_eco/metal_eco.gds")
    with open(args.frozen, "rb") as stream:
        frozen = tomllib.load(stream)
    unknown = set(frozen) - {"keep", "layers", "except", "reason"}
    if unknown or "keep" not in frozen or "layers" not in frozen:
        fail(f"{args.frozen}: keep and layers are needed, and only except and reason may join them")
    lines = ["", "# FROZEN", "# The rehearsed layout against the released final layout that it started from.",
             "[frozen]", f'start = "{folder}/base/final.def"']
    lines += [f"{key} = {toml_value(frozen[key])}" for key in ("keep", "layers", "except", "reason") if key in frozen]
    text = text.rstrip("\n") + "\n" + "\n".join(lines) + "\n"
    check = tomllib.loads(text)
    if check["design"] != design_path or check["files"]["def"] != f"{folder}/metal_eco/metal_eco.def":
        fail("the paths were not replaced")
    out = f"{folder}/{os.path.basename(base)}"
    with open(out, "w") as stream:
        stream.write(f"# Generated by flow/metal_eco_signoff.py from {base} and {args.frozen}\n")
        stream.write(text)
    print(f"metal_eco_signoff: wrote {out} and {design_path}, with {', '.join(changed)}")


main()
