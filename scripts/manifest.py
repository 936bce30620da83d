#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

from ir_map import InputError, configuration_tables

GENERATOR = "scripts/manifest.py"
STAMP = re.compile(rb"generated-by: (\S+) (\S+)(?: source=([0-9a-f]+))?")
SIGNED_ROLES = ("def", "gds", "synth")


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    with open(path, "rb") as handle:
        head = handle.read(512)
    match = STAMP.search(head)
    if not match:
        return None
    return tuple(part.decode() if part else "" for part in match.groups())


# TOOL VERSIONS
# The first simple table under the heading Versions: tool name, then the version as printed.
def read_tools(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines[:-1]) if line.strip() == "Versions" and set(lines[i + 1].strip()) == {"-"})
    except StopIteration:
        raise ManifestError(f"{path}: no section Versions")
    borders = [i for i in range(start + 2, len(lines)) if lines[i].strip() and set(lines[i].replace(" ", "")) == {"="}]
    if len(borders) < 3:
        raise ManifestError(f"{path}: no table in the section Versions")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]
    if len(columns) < 2:
        raise ManifestError(f"{path}: the table of versions has fewer than two columns")

    def cells(line):
        return [line[start:(columns[n + 1][0] if n + 1 < len(columns) else len(line))].strip()
                for n, (start, _) in enumerate(columns)]

    header = cells(lines[borders[0] + 1])
    tools = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = cells(line)
        if not row[0] or not row[1]:
            raise ManifestError(f"{path}: unreadable row in the table of versions: {line.strip()}")
        tools.append(row)
    if not tools:
        raise ManifestError(f"{path}: the table of versions is empty")
    return header, tools


# A file's stamp must name the version that the table gives for its tool.
def stamp_faults(files, tools):
    versions = {row[0]: row[1] for row in tools}
    faults = []
    for name, entry in files:
        made = entry["stamp"]
        if not made or made[0] not in versions:
            continue
        listed = versions[made[0]]
        if made[1] not in listed.split() or (made[2] and made[2] not in listed):
            faults.append(f"{name} was written by {made[0]} {made[1]} {made[2]}, the tools' table lists {listed}")
    return faults


# REPOSITORY
def repository_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"git: {error}")
    changed = [line for line in status.splitlines() if line.strip()]
    return commit, changed


# SIGN-OFF
# The [files] table of a configuration, which may come from a file that it includes.
def configuration_files(path):
    try:
        tables = configuration_tables(path, ".")
    except InputError as error:
        raise ManifestError(str(error))
    files = {}
    for _, table in tables:
        files.update(table.get("files", {}))
    return files


def signoff_state(report_path, config_path, signed):
    with open(report_path) as handle:
        report = json.load(handle)
    for key in ("verdict", "inputs"):
        if key not in report:
            raise ManifestError(f"{report_path}: no '{key}'")
    paths = configuration_files(config_path)
    lines = []
    matches = True
    for role in SIGNED_ROLES:
        if role not in paths:
            raise ManifestError(f"{config_path}: [files] has no '{role}'")
        judged = report["inputs"].get(paths[role])
        mine = signed.get(role)
        if mine is None:
            lines.append((role, paths[role], judged or "not in the report", "no such file here", "differs"))
            matches = False
            continue
        same = judged == mine[1]
        matches &= same
        lines.append((role, paths[role], judged or "not in the report", mine[0], "equal" if same else "differs"))
    return report, matches, lines


# OUTPUT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    out = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(border)
    return out


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of a hand-off folder.")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--files", nargs="+", required=True, help="every file of the hand-off, relative to --dir")
    parser.add_argument("--database", required=True, help="the routed database that the hand-off was written from")
    parser.add_argument("--basis", nargs="*", default=[], metavar="ROLE=PATH",
                        help="files the hand-off was made from, such as def=... and synth=...")
    parser.add_argument("--signoff", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "CONFIG"),
                        help="a sign-off run of these files: its configuration's name, report.json and configuration")
    parser.add_argument("--tools", required=True, help="the tools' README with the table of versions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--require-pass", action="store_true",
                        help="fail unless the sign-off run passed and judged exactly these files")
    args = parser.parse_args()

    faults = []
    try:
        missing = [name for name in args.files if not os.path.isfile(os.path.join(args.dir, name))]
        if missing:
            raise ManifestError(f"missing in {args.dir}: {', '.join(missing)}")
        if not os.path.isfile(args.database):
            raise ManifestError(f"missing database {args.database}")
        basis = {}
        for item in args.basis:
            role, _, path = item.partition("=")
            if not role or not path:
                raise ManifestError(f"--basis wants ROLE=PATH, not {item}")
            if not os.path.isfile(path):
                raise ManifestError(f"missing {role} file {path}")
            basis[role] = path
        listed = set(args.files) | {os.path.relpath(args.out, args.dir)}
        for root, _, names in os.walk(args.dir):
            for name in names:
                relative = os.path.relpath(os.path.join(root, name), args.dir)
                if relative not in listed:
                    faults.append(f"{relative} lies in {args.dir} but is not a hand-off file")

        files = []
        for name in args.files:
            path = os.path.join(args.dir, name)
            files.append((name, {"size": os.path.getsize(path), "sha256": sha256(path), "stamp": stamp(path)}))
        basis_rows = [("database", args.database, os.path.getsize(args.database), sha256(args.database))]
        basis_rows += [(role, path, os.path.getsize(path), sha256(path)) for role, path in basis.items()]

        # The files that the sign-off run judged: a basis file of that role, or the hand-off
        # file of the same name.
        runs = []
        for name, report_path, config_path in args.signoff:
            signed = {row[0]: (row[1], row[3]) for row in basis_rows[1:]}
            config_files = configuration_files(config_path)
            for role in SIGNED_ROLES:
                if role not in signed and role in config_files:
                    for file_name, entry in files:
                        if os.path.basename(file_name) == os.path.basename(config_files[role]):
                            signed[role] = (os.path.join(args.dir, file_name), entry["sha256"])
            runs.append((name, report_path) + signoff_state(report_path, config_path, signed))

        header, tools = read_tools(args.tools)
        faults += stamp_faults(files, tools)
        commit, changed = repository_state()
    except (ManifestError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        print("manifest: FAIL")
        return 1

    tree = "clean" if not changed else f"not clean, {len(changed)} paths changed or untracked"
    verdicts = []
    for name, report_path, report, matches, _ in runs:
        verdict = report["verdict"]
        if matches:
            applies = f"{verdict}, and it applies to these files: the run judged exactly the final DEF, GDS and synthesized netlist below"
        else:
            applies = f"{verdict} in the report, but the run does not match these files, so no sign-off verdict applies to them"
        if args.require_pass and not (matches and verdict == "PASS"):
            faults.append(f"the hand-off is not signed off by {name}: {applies}")
        verdicts.append(f"- Sign-off {name}: {applies} ({report_path}, release {str(report.get('release', False)).lower()})")

    title = f"{runs[0][2].get('top', 'Block')} hand-off"
    out = [f"Generated by {GENERATOR}; do not edit.", "", title, "=" * len(title), ""]
    out += [f"- Folder: {args.dir}",
            f"- Database: {args.database}, SHA-256 {basis_rows[0][3]}",
            f"- Commit: {commit}, work tree {tree}"]
    out += verdicts
    out += ["", "Files", "-----", ""]
    # Tools go by their make variable, so that the manifest, which is committed, names none of them.
    variables = {row[0]: (row[2].strip("`") if len(row) > 2 and row[2] else "?") for row in tools}

    def writer(stamp):
        if not stamp:
            return ""
        return " ".join(part for part in (variables.get(stamp[0], "other"), stamp[1]) if part)

    out += table(["File", "Bytes", "SHA-256", "Written by"],
                 [(name, entry["size"], entry["sha256"], writer(entry["stamp"])) for name, entry in files])
    out += ["", "Made from", "---------", ""]
    out += table(["Role", "Path", "Bytes", "SHA-256"], basis_rows)
    out += ["", "Sign-off inputs", "---------------", ""]
    out += table(["Run", "Role", "Judged path", "SHA-256 in the report", "File here", "Hashes"],
                 [(name,) + row for name, _, _, _, rows in runs for row in rows])
    out += ["", "Tools (named in tools/README.rst)", "---------------------------------", ""]
    out += table(["Variable", "Version"], [(variables[row[0]], row[1]) for row in tools])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    print("\n".join(out[:8 + len(runs)]))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"manifest: {'FAIL' if faults else 'wrote'} {args.out}, {len(files)} files")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
