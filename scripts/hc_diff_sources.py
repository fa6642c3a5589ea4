#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PREFIX = "hc_"


def fail(message):
    sys.exit(f"hc_diff_sources: {message}")


def defined_modules(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def names_pattern(names):
    return re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="build folder for the renamed copies and the file list")
parser.add_argument("--sram-dir", required=True, help="folder of the kit's SRAM views")
arguments = parser.parse_args()

out = Path(arguments.out).resolve()
build = REPOSITORY / "build"
inside_build = out == build or build in out.parents
if (out == REPOSITORY or REPOSITORY in out.parents) and not inside_build:
    fail(f"{out} lies inside the source tree")

release = json.loads((REPOSITORY / "design.json").read_text())
derivative = json.loads((REPOSITORY / "hc/design.json").read_text())
for name, design in (("release 1.0", release), ("derivative", derivative)):
    if design["top"] != "ssw_engine" or design["inc"]:
        fail(f"{name}: expected top ssw_engine and no include folders")

# module names of both levels
release_texts = {f: (REPOSITORY / f).read_text() for f in release["files"]}
derivative_texts = {f: (REPOSITORY / f).read_text() for f in derivative["files"]}
release_modules = set().union(*map(defined_modules, release_texts.values()))
derivative_modules = set().union(*map(defined_modules, derivative_texts.values()))
if "ssw_engine" not in derivative_modules:
    fail("the derivative defines no ssw_engine")

rename = names_pattern(derivative_modules)
restore = re.compile(r"\b" + PREFIX + r"(" + "|".join(sorted(derivative_modules, key=len, reverse=True)) + r")\b")
release_names = names_pattern(release_modules)

# renamed copies of the derivative
copies = out / "derivative"
copies.mkdir(parents=True, exist_ok=True)
derivative_files = []
for source, text in derivative_texts.items():
    renamed = rename.sub(lambda match: PREFIX + match.group(1), text)

    left = [m for m in defined_modules(renamed) if not m.startswith(PREFIX)]
    if left:
        fail(f"{source}: modules not renamed: {' '.join(sorted(left))}")

    # a release 1.0 name left here would bind the derivative to release 1.0's module
    missed = sorted(set(release_names.findall(renamed)))
    if missed:
        fail(f"{source}: names not renamed: {' '.join(missed)}")

    if restore.sub(lambda match: match.group(1), renamed) != text:
        fail(f"{source}: removing the prefix does not give the source back")

    target = copies / Path(source).name
    if target in derivative_files:
        fail(f"{source}: two files named {target.name}")
    target.write_text(renamed)
    derivative_files.append(target)

# SRAM views of both levels' macros
sram = Path(arguments.sram_dir) / "verilog"
macros = sorted(set(release["macros"]) | set(derivative["macros"]))
sram_files = [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [sram / f"{macro}.v" for macro in macros]
missing = [str(path) for path in sram_files if not path.is_file()]
if missing:
    fail(f"missing SRAM views: {' '.join(missing)}")

release_files = [REPOSITORY / f for f in release["files"]]
files = sram_files + release_files + derivative_files
(out / "files.list").write_text("".join(f"{path}\n" for path in files))
print(f"renamed {len(derivative_modules)} modules in {len(derivative_files)} files: {' '.join(sorted(derivative_modules))}")
print(f"file list {out / 'files.list'}: {len(files)} files, macros {' '.join(macros)}")
