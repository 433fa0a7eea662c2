#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

CONTROL = re.compile(r"valid|state|enable|ready|req|ack|aligned|phase|first|next|busy|flag|pending|full|empty|"
                     r"grant|hold|life|old|count|error|resp|sel|start|done|clear|release|drop", re.I)


def fail(text):
    print(f"four state: {text}")
    print("FOUR STATE FAIL")
    sys.exit(1)


def design_files(path):
    record = json.loads(Path(path).read_text())
    return [str(Path(name)) for name in record["files"]]


# Variables whose value at the dump holds an X or Z bit, by hierarchical name. A variable that
# several scopes share (a port and the net on it) is listed under its first name.
def unknown_variables(path, ignore):
    scope = []
    names = {}
    head, _, body = path.read_text().partition("$enddefinitions")
    for line in head.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], ".".join(scope[1:] + [words[4]]))
    found = []
    for line in body.splitlines():
        line = line.strip()
        if not line or line[0] in "$#":
            continue
        if line[0] in "bB":
            value, identifier = line[1:].split()
        else:
            value, identifier = line[0], line[1:]
        if re.search(r"[xXzZ]", value) and identifier in names:
            name = names[identifier]
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in ignore):
                found.append(name)
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--harness", required=True)
    parser.add_argument("--top", required=True, help="module of the harness")
    parser.add_argument("--design", help="design record whose file list is simulated")
    parser.add_argument("--netlist", help="netlist simulated instead of a design record")
    parser.add_argument("--models", nargs="+", default=[], help="kit cell and SRAM models")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--stim", required=True, help="stream whose hits are played")
    parser.add_argument("--outputs", nargs="+", required=True, help="outputs the harness must report")
    parser.add_argument("--ignore", action="append", default=[], help="names left out of the register report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--insert-bad", action="store_true",
                        help="simulate a copy of the netlist whose flops have their resets tied off")
    args = parser.parse_args()

    if bool(args.design) == bool(args.netlist):
        fail("give exactly one of --design and --netlist")
    if args.design:
        if not Path(args.design).is_file():
            fail(f"no design record {args.design}")
        sources = design_files(args.design)
    else:
        sources = [args.netlist]
    files = [*args.models, *sources, args.harness]
    for path in [*files, args.stim]:
        if not Path(path).is_file():
            fail(f"no file {path}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.insert_bad:
        if not args.netlist:
            fail("--insert-bad needs --netlist")
        text, count = re.subn(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", Path(args.netlist).read_text())
        if not count:
            fail(f"--insert-bad: no reset pin in {args.netlist}")
        bad = out / "bad_netlist.v"
        bad.write_text(text)
        print(f"bad input: {count} reset pins of {args.netlist} tied off in {bad}")
        files[files.index(args.netlist)] = str(bad)
    dump = out / "end.vcd"
    dump.unlink(missing_ok=True)
    lines = [f"+define+{name}" for name in args.define] + [str(Path(f).resolve()) for f in files]
    (out / "files.f").write_text("\n".join(lines) + "\n")
    command = [part.format(files=(out / "files.f").resolve(), top=args.top) for part in shlex.split(args.simulator)]
    command += [f"+stim={Path(args.stim).resolve()}", f"+dump={dump.resolve()}"]

    log = out / "simulation.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {args.timeout} s")
    text = log.read_text()
    reports = {m[0]: (int(m[1]), int(m[2]), float(m[3]), float(m[4]), float(m[5])) for m in re.findall(
        r"^OUTPUT (\S+) samples (\d+) unknown (\d+) known_from_ns (\S+) first_unknown_ns (\S+) checked_from_ns (\S+)",
        text, re.M)}
    missing = [name for name in args.outputs if name not in reports]
    if result.returncode != 0 or "FOUR STATE done" not in text or missing:
        for line in text.splitlines()[-20:]:
            print(line)
        fail(f"simulation ended with code {result.returncode}"
             + (f", no report of {', '.join(missing)}" if missing else "") + f", log {log}")

    # Outputs
    passed = True
    for name in args.outputs:
        samples, unknown, known_from, first_unknown, checked_from = reports[name]
        good = samples > 0 and unknown == 0
        passed &= good
        detail = f"known from {known_from:.3f} ns" if good else \
            f"unknown in {unknown} samples, first at {first_unknown:.3f} ns"
        print(f"{name}: {samples} samples from {checked_from:.3f} ns, {detail}: {'pass' if good else 'FAIL'}")
    for line in re.findall(r"^(?:DATA|TRAFFIC) .*$", text, re.M):
        print(line.lower().replace("data ", "data outputs: ", 1).replace("traffic ", "traffic: ", 1))
    burst = re.search(r"^BURST (.*)$", text, re.M)
    if not burst or burst.group(1) != "ok":
        print(f"burst: {burst.group(1) if burst else 'not reported'}: FAIL")
        passed = False

    # Registers
    if dump.is_file():
        names = unknown_variables(dump, args.ignore)
        control = [name for name in names if CONTROL.search(name.rsplit(".", 1)[-1])]
        (out / "unknown.txt").write_text("".join(f"{name}\n" for name in names))
        print(f"at the end: {len(names)} variables hold X or Z, {len(control)} with control names "
              f"(list in {out / 'unknown.txt'})")
        for name in control[:40]:
            print(f"  {name}")
        if len(control) > 40:
            print(f"  and {len(control) - 40} more")
    else:
        print("at the end: no dump written, registers not reported")

    print("FOUR STATE PASS" if passed else "FOUR STATE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
