#!/usr/bin/env python3
# ==============================================================================
# view_manifest.py
# Manifest of the hand-off views in the integration notes
# ==============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

BEGIN_MARKER = ".. manifest begin"
END_MARKER = ".. manifest end"
HEAD_BYTES = 65536


def fail(message):
    print(f"view_manifest: {message}", file=sys.stderr)
    sys.exit(1)


def head_text(path):
    with open(path, "rb") as source:
        return source.read(HEAD_BYTES).decode("ascii", errors="replace")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Content checks
# ------------------------------------------------------------------------------

# Each returns the corner or mode column, or raises ValueError with the
# reason why the file is not the view that it should be

def check_gds(path, design):
    with open(path, "rb") as source:
        header = source.read(4)
    if header != b"\x00\x06\x00\x02":
        raise ValueError("no GDSII HEADER record at the start")
    return "all"


def check_lef(path, design):
    text = head_text(path)
    if not re.search(rf"^MACRO {design}\s*$", text, re.MULTILINE):
        raise ValueError(f"no MACRO {design} in the first {HEAD_BYTES} bytes")
    return "all"


def check_verilog(path, design):
    if not re.search(rf"^module {design}\b", head_text(path), re.MULTILINE):
        raise ValueError(f"no module {design} at the top")
    return "all"


def check_spef(path, design):
    text = head_text(path)
    if not text.startswith("*SPEF") or f'*DESIGN "{design}"' not in text:
        raise ValueError(f"no *SPEF header for {design}")

    # The kit's extraction rules hold one RC corner, so one file serves all
    return "SS, TT, FF (one RC corner)"


def check_sdc(path, design, mode):
    match = re.search(r"create_clock -name clk -period ([0-9.]+)", head_text(path))
    if not match:
        raise ValueError("no create_clock of clk")
    modes = {943.3: "func", 10000.0: "shift"}
    period = float(match.group(1))
    if period not in modes:
        raise ValueError(f"clk period {period} ps is neither func's nor shift's")
    if modes[period] != mode:
        raise ValueError(f"clk period {period} ps is {modes[period]}'s, not {mode}'s")
    return mode


def check_liberty(path, design, corner, side):
    text = head_text(path)
    library = f"{design}_{corner.lower()}" + ("_early" if side == "early" else "")
    if not re.match(rf"library \({library}\)", text):
        raise ValueError(f"not the library {library}")
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+);", text)
    if not voltage or not temperature:
        raise ValueError("no nominal voltage or temperature")
    return f"{corner} ({float(voltage.group(1)):.2f} V, {float(temperature.group(1)):g} C), func, {side}"


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def view_list(views_dir, gds, design):
    def liberty(corner, side):
        return lambda path, name: check_liberty(path, name, corner, side)

    def sdc(mode):
        return lambda path, name: check_sdc(path, name, mode)

    return [
        (gds, "layout (GDS)", check_gds),
        (os.path.join(views_dir, f"{design}.lef"), "abstract (LEF)", check_lef),
        *[(os.path.join(views_dir, f"{design}_{corner.lower()}{suffix}.lib"), "timing model (Liberty)",
           liberty(corner, side))
          for corner in ("SS", "TT", "FF") for side, suffix in (("late", ""), ("early", "_early"))],
        (os.path.join(views_dir, f"{design}.v"), "netlist (Verilog)", check_verilog),
        (os.path.join(views_dir, f"{design}.spef"), "parasitics (SPEF)", check_spef),
        (os.path.join(views_dir, f"{design}.sdc"), "constraints (SDC)", sdc("func")),
        (os.path.join(views_dir, f"{design}_shift.sdc"), "constraints (SDC)", sdc("shift")),
    ]


def measure(views, design):
    rows = []
    faults = []
    for path, content, check in views:
        if not os.path.isfile(path):
            faults.append(f"missing view {path}")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"empty view {path}")
            continue
        try:
            corner = check(path, design)
        except ValueError as reason:
            faults.append(f"{path}: {reason}")
            continue
        rows.append([os.path.basename(path), content, corner, str(size), sha256(path)])
    return rows, faults


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def manifest_block(rows, run, commit, views_dir, gds):
    header = ["file", "content", "corner or mode", "bytes", "SHA-256", "run", "commit"]
    table = simple_table(header, [row + [run, commit] for row in rows])
    return [
        BEGIN_MARKER,
        "",
        ".. Generated by scripts/view_manifest.py (make manifest); edit the script, not these lines.",
        "",
        f"The files of run {run} (commit {commit}) are given in this table, which",
        f"``scripts/view_manifest.py`` generates from ``{views_dir}`` and ``{gds}``.",
        "",
        *table,
        "",
        END_MARKER,
    ]


def write_doc(doc, block):
    with open(doc, encoding="utf-8") as source:
        lines = source.read().split("\n")
    begins = [index for index, text in enumerate(lines) if text.strip() == BEGIN_MARKER]
    ends = [index for index, text in enumerate(lines) if text.strip() == END_MARKER]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        fail(f"{doc} must hold one '{BEGIN_MARKER}' line followed by one '{END_MARKER}' line")
    lines[begins[0]:ends[0] + 1] = block

    # Replaced in one step, so a failed write leaves the document whole
    folder = os.path.dirname(os.path.abspath(doc))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".manifest_")
    with os.fdopen(handle, "w", encoding="utf-8") as output:
        output.write("\n".join(lines))
    os.chmod(temporary, os.stat(doc).st_mode & 0o777)
    os.replace(temporary, doc)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views into the integration notes.")
    parser.add_argument("views_dir", nargs="?", default="build/views")
    parser.add_argument("--gds", default="build/flow/gldpc_dec/final.gds")
    parser.add_argument("--design", default="gldpc_dec")
    parser.add_argument("--run", required=True, help="run that made the views, e.g. R3")
    parser.add_argument("--commit", required=True, help="commit of the flow that made them")
    parser.add_argument("--doc", default="doc/integration.rst")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z][A-Za-z0-9_-]*", arguments.run):
        fail(f"run name '{arguments.run}' is not a run name such as R3")
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        fail(f"commit '{arguments.commit}' is not an abbreviated or full hash")
    try:
        found = subprocess.run(["git", "cat-file", "-e", f"{arguments.commit}^{{commit}}"],
                               capture_output=True)
    except OSError as reason:
        fail(f"git cannot check commit {arguments.commit}: {reason}")
    if found.returncode != 0:
        fail(f"commit {arguments.commit} is not in this repository")
    if not os.path.isdir(arguments.views_dir):
        fail(f"views folder {arguments.views_dir} does not exist")

    views = view_list(arguments.views_dir, arguments.gds, arguments.design)
    rows, faults = measure(views, arguments.design)
    if faults:
        for fault in faults:
            print(f"view_manifest: {fault}", file=sys.stderr)
        fail(f"{len(faults)} of {len(views)} views missing or wrong, {arguments.doc} left unchanged")

    block = manifest_block(rows, arguments.run, arguments.commit, arguments.views_dir, arguments.gds)
    write_doc(arguments.doc, block)
    print("\n".join(block))
    print(f"view_manifest: {len(rows)} views of run {arguments.run} written to {arguments.doc}")


if __name__ == "__main__":
    main()
