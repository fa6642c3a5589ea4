#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PREFIX = "b_"
COPIED = ["rtl", "tb", "model", "doc", "constraints"]


def fail(message):
    sys.exit(f"restart_diff_sources: {message}")


def defined_modules(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def names_pattern(names):
    return re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="build folder for the patched copy, the renamed modules and the file list")
parser.add_argument("--sram-dir", required=True, help="folder of the kit's SRAM views")
parser.add_argument("--patch", default="eco/run_restart.patch", help="revision B's patch, relative to the checkout")
arguments = parser.parse_args()

out = Path(arguments.out).resolve()
build = REPOSITORY / "build"
inside_build = out == build or build in out.parents
if (out == REPOSITORY or REPOSITORY in out.parents) and not inside_build:
    fail(f"{out} lies inside the source tree")

release = json.loads((REPOSITORY / "design.json").read_text())
if release["top"] != "ssw_engine" or release["inc"]:
    fail("expected top ssw_engine and no include folders")

# revision B: the patch on a full copy of the sources, of which only rtl/ is used
patched = out / "patched"
if patched.exists():
    shutil.rmtree(patched)
patched.mkdir(parents=True)
for folder in COPIED:
    shutil.copytree(REPOSITORY / folder, patched / folder)

patch = REPOSITORY / arguments.patch
result = subprocess.run(["patch", "--fuzz=0", "-p1", "-d", str(patched), "-i", str(patch)],
                        capture_output=True, text=True)
(out / "patch.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    fail(f"{arguments.patch} does not apply without fuzz:\n{result.stdout}{result.stderr}")
if re.search(r"fuzz", result.stdout + result.stderr, re.I):
    fail(f"{arguments.patch} applied with fuzz")
if list(patched.rglob("*.rej")) or list(patched.rglob("*.orig")):
    fail(f"{arguments.patch} left .rej or .orig files")

release_texts = {f: (REPOSITORY / f).read_text() for f in release["files"]}
revision_texts = {f: (patched / f).read_text() for f in release["files"]}
changed = sorted(f for f in release["files"] if revision_texts[f] != release_texts[f])
if not changed:
    fail(f"{arguments.patch} changes none of the design's RTL files")

# module names
release_modules = set().union(*map(defined_modules, release_texts.values()))
revision_modules = set().union(*map(defined_modules, revision_texts.values()))
if "ssw_engine" not in revision_modules:
    fail("revision B defines no ssw_engine")

rename = names_pattern(revision_modules)
restore = re.compile(r"\b" + PREFIX + r"(" + "|".join(sorted(revision_modules, key=len, reverse=True)) + r")\b")
release_names = names_pattern(release_modules)

# renamed copies of revision B
copies = out / "revision_b"
if copies.exists():
    shutil.rmtree(copies)
copies.mkdir(parents=True)
revision_files = []
for source, text in revision_texts.items():
    if re.search(r"\b" + PREFIX + r"\w", text):
        fail(f"{source}: a name already starts with {PREFIX}, so the rename could not be undone")
    renamed = rename.sub(lambda match: PREFIX + match.group(1), text)

    left = [m for m in defined_modules(renamed) if not m.startswith(PREFIX)]
    if left:
        fail(f"{source}: modules not renamed: {' '.join(sorted(left))}")

    # a release 1.0 name left here would bind revision B to release 1.0's module
    missed = sorted(set(release_names.findall(renamed)))
    if missed:
        fail(f"{source}: names not renamed: {' '.join(missed)}")

    if restore.sub(lambda match: match.group(1), renamed) != text:
        fail(f"{source}: removing the prefix does not give the source back")

    target = copies / Path(source).name
    if target in revision_files:
        fail(f"{source}: two files named {target.name}")
    target.write_text(renamed)
    revision_files.append(target)

# SRAM views
sram = Path(arguments.sram_dir) / "verilog"
sram_files = [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [sram / f"{macro}.v" for macro in release["macros"]]
missing = [str(path) for path in sram_files if not path.is_file()]
if missing:
    fail(f"missing SRAM views: {' '.join(missing)}")

release_files = [REPOSITORY / f for f in release["files"]]
files = sram_files + release_files + revision_files
(out / "files.list").write_text("".join(f"{path}\n" for path in files))
print(f"{arguments.patch} applied without fuzz, changing {' '.join(changed)}")
print(f"renamed {len(revision_modules)} modules in {len(revision_files)} files: {' '.join(sorted(revision_modules))}")
print(f"file list {out / 'files.list'}: {len(files)} files")
