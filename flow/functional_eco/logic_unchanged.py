#!/usr/bin/env python3
"""Prove that a patched copy of a level's sources has the level's logic.

usage: logic_unchanged.py DESIGN_JSON COPY_DIR REPORT [BASE_DIR]

A functional ECO on the top reuses me_core's database, GDS and views, so a
patch may change me_core's sources only where synthesis keeps nothing: an
assertion. For each source file of DESIGN_JSON (read from BASE_DIR, the
repository by default) that differs in COPY_DIR, every module that the file
declares is elaborated from both sources with Yosys, with its submodules,
flattened, with its assertion cells ($check) deleted and its asynchronous
resets modelled as synchronous ones (async2sync, on both sides alike, since
the SAT proof has no model of an asynchronous flop). The two are then proved
equal: equiv_make pairs the registers and outputs, equiv_simple and
equiv_induct prove each pair, and equiv_status -assert fails on any pair left
unproved. A difference in a file outside DESIGN_JSON is not judged here.
Exit 1 on a difference, a failed proof or a tool that did not run.

Release 1.2's ECO ran this on me_core's sources (design review, E14).
"""

import json
import os
import re
import subprocess
import sys
import tempfile


def module_names(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*module\s+(?:automatic\s+|static\s+)?(\w+)", text, flags=re.M)


def yosys_script(base_files, copy_files, module):
    def elaborate(files, name):
        return [
            "read_slang --top {} {}".format(module, " ".join(files)),
            "hierarchy -top {}".format(module),
            "proc",
            "flatten",
            "delete t:$check t:$assert t:$assume t:$cover t:$print",
            "opt_clean",
            "async2sync",
            "rename {} {}".format(module, name),
        ]
    lines = elaborate(base_files, "gold")
    lines += ["design -stash gold"]
    lines += elaborate(copy_files, "gate")
    lines += [
        "design -copy-from gold -as gold gold",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_induct -seq 2",
        "equiv_status -assert",
    ]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    design_json, copy_dir, report = sys.argv[1:4]
    base_dir = sys.argv[4] if len(sys.argv) == 5 else "."
    with open(design_json) as handle:
        names = [name for name in json.load(handle)["files"]
                 if not os.path.basename(name).startswith(("RM_IHPSG13", "sg13g2"))]
    base_files = [os.path.join(base_dir, name) for name in names]
    copy_files = [os.path.join(copy_dir, name) for name in names]
    for path in base_files + copy_files:
        if not os.path.isfile(path):
            sys.exit("logic_unchanged: {} is missing".format(path))

    lines = []
    failed = False
    changed = []
    for name, base, copy in zip(names, base_files, copy_files):
        with open(base, "rb") as first, open(copy, "rb") as second:
            if first.read() != second.read():
                changed.append((name, base, copy))
    if not changed:
        lines.append("no source of the level differs from the repository's")
    for name, base, copy in changed:
        modules = module_names(base)
        if sorted(modules) != sorted(module_names(copy)):
            lines.append("FAIL {}: the copy declares modules {}, the repository {}".format(
                name, module_names(copy), modules))
            failed = True
            continue
        if not modules:
            lines.append("FAIL {}: no module found".format(name))
            failed = True
            continue
        for module in modules:
            with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as script:
                script.write(yosys_script(base_files, copy_files, module))
            result = subprocess.run(["yosys", "-q", "-s", script.name],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            os.unlink(script.name)
            if result.returncode == 0:
                lines.append("PASS {}: module {} equals the repository's, assertions aside".format(name, module))
            else:
                tail = result.stdout.strip().splitlines()[-5:]
                lines.append("FAIL {}: module {} not proved equal (yosys exit {}): {}".format(
                    name, module, result.returncode, " | ".join(tail)))
                failed = True
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
