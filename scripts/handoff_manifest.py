#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


def digest(path):
    hash = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


# differences between the corners' SPEF of one level, None where the files are equal
def spef_spread(files, digests):
    if len({digests[file] for file in files}) == 1:
        return None
    names = ", ".join(file.name for file in files)
    texts = [file.read_text().splitlines() for file in files]
    if len({len(text) for text in texts}) != 1:
        return f"{names} differ in length"
    changed = 0
    worst = 0.0
    for rows in zip(*texts):
        if len(set(rows)) == 1:
            continue
        changed += 1
        words = [row.split() for row in rows]
        if len({len(split) for split in words}) != 1:
            return f"{names} differ in {changed} or more lines, not only in values"
        for column in zip(*words):
            if len(set(column)) == 1:
                continue
            if not all(NUMBER.match(word) for word in column):
                return f"{names} differ in {changed} or more lines, not only in values"
            values = [float(word) for word in column]
            worst = max(worst, (max(values) - min(values)) / max(abs(value) for value in values))
    return f"{changed} of {len(texts[0])} lines differ, only in values and by {100 * worst:.2f}% at most"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    arguments = parser.parse_args()

    folder = arguments.folder
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST")
    if not files:
        sys.exit(f"no files under {folder}")
    digests = {path: digest(path) for path in files}

    lines = [f"commit {git('rev-parse', 'HEAD')}"]
    if git("status", "--porcelain", "--untracked-files=no"):
        lines.append("The work tree had uncommitted changes to tracked files when this was written.")

    notes = []
    for level in sorted(path for path in folder.iterdir() if path.is_dir()):
        spef = [level / f"{level.name}_{corner}.spef" for corner in arguments.corners]
        spef = [file for file in spef if file in digests]
        if len(spef) < 2:
            continue
        spread = spef_spread(spef, digests)
        if spread is None:
            notes.append(f"{level.name}: the SPEF files of all corners are the same extraction.")
        else:
            notes.append(f"{level.name}: the SPEF files of the corners are separate extractions of the same layout; {spread}.")
    if notes:
        lines.append("")
        lines.append("The kit has one extraction rule file, so the parasitics do not change with the corner.")
        lines.extend(notes)

    spares = []
    for level in sorted(path for path in folder.iterdir() if path.is_dir()):
        listed = level / f"{level.name}_spares.tsv"
        if listed in digests:
            rows = [row.split("\t") for row in listed.read_text().splitlines()[2:]]
            used = [row for row in rows if len(row) > 5 and row[5] == "used"]
            if rows and all(len(row) > 5 for row in rows):
                spares.append(f"{level.name}: {listed.name} lists {len(rows)} spares, "
                              + (f"{len(used)} of them used by the ECO, each with the nets it made." if used
                                 else "none of them used by the ECO."))
        settings = level / f"{level.name}_dont_touch.tcl"
        if settings in digests:
            commands = [line for line in settings.read_text().splitlines() if line.startswith("set_dont_touch")]
            spares.append(f"{level.name}: {settings.name} sets dont_touch on {len(commands)} spare cells and tie nets "
                          "as the final database has them; source it after the netlist is read.")
    if spares:
        lines.append("")
        lines.extend(spares)

    lines.append("")
    width = max(len(str(path.stat().st_size)) for path in files)
    for path in files:
        lines.append(f"{path.stat().st_size:>{width}}  {digests[path]}  {path.relative_to(folder)}")

    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"{folder / 'MANIFEST'}: {len(files)} files")


if __name__ == "__main__":
    main()
