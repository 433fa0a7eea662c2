#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def fail(text):
    print(f"routed slack: {text}")
    print("ROUTED SLACK FAIL")
    sys.exit(1)


def read_table(path):
    """Slack in ns by (endpoint, check), and the header fields of the dump."""
    path = Path(path)
    if not path.is_file():
        fail(f"no slack table {path}")
    slack, header = {}, {}
    for line in path.read_text().splitlines():
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}: cannot read line '{line}'")
        slack[(fields[0], fields[1])] = float(fields[2])
    if not slack:
        fail(f"{path} holds no endpoint")
    return slack, header


def main():
    parser = argparse.ArgumentParser(description="The flow's routed slack against sign-off's, corner by corner")
    parser.add_argument("--pair", action="append", required=True,
                        help="NAME=FLOW_TABLE,SIGNOFF_TABLE, both of one corner and path delay")
    parser.add_argument("--endpoints", type=int, default=200)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"difference = flow - sign-off; judged over the {args.endpoints} worst sign-off endpoints "
             f"of each table, tolerance {args.tolerance:.3f} ns", "",
             f"{'corner and check':<18}{'flow worst':>11}{'sign-off':>10}{'difference':>12}"
             f"{'largest':>9}{'mean':>9}{'compared':>10}"]
    faults, notes = [], []
    for item in args.pair:
        name, _, files = item.partition("=")
        flow_file, _, signoff_file = files.partition(",")
        if not name or not flow_file or not signoff_file:
            fail(f"cannot read pair '{item}'")
        flow, flow_header = read_table(flow_file)
        signoff, signoff_header = read_table(signoff_file)
        for key in ("corner", "delay"):
            if flow_header.get(key) != signoff_header.get(key):
                fail(f"{name}: the tables differ in {key} ({flow_header.get(key)} and {signoff_header.get(key)})")
        if len(signoff) < args.endpoints:
            fail(f"{name}: sign-off has {len(signoff)} endpoints, fewer than {args.endpoints}")

        ranked = sorted(signoff, key=lambda key: (signoff[key], key))
        worst = ranked[:args.endpoints]
        unseen = [key for key in worst if key not in flow]
        if unseen:
            faults.append(f"{name}: {len(unseen)} of the {args.endpoints} worst sign-off endpoints are not timed "
                          f"by the flow, {unseen[0][0]} first")
        judged = [key for key in worst if key in flow]
        differences = {key: flow[key] - signoff[key] for key in judged}
        largest = max(judged, key=lambda key: abs(differences[key]))
        flow_worst = min(flow.values())
        signoff_worst = signoff[ranked[0]]
        mean = sum(differences.values()) / len(differences)
        lines.append(f"{name:<18}{flow_worst:>11.3f}{signoff_worst:>10.3f}{flow_worst - signoff_worst:>+12.3f}"
                     f"{differences[largest]:>+9.3f}{mean:>+9.3f}{len(judged):>10}")
        notes.append(f"{name}: largest difference at {largest[0]} ({largest[1]}); flow "
                     f"{flow_header.get('parasitics', '?')}, sign-off {signoff_header.get('parasitics', '?')}")
        if abs(flow_worst - signoff_worst) > args.tolerance:
            faults.append(f"{name}: worst slack {flow_worst:.3f} ns in the flow and {signoff_worst:.3f} ns at "
                          f"sign-off")
        if abs(differences[largest]) > args.tolerance:
            faults.append(f"{name}: {largest[0]} differs by {differences[largest]:+.3f} ns")

    lines.append("")
    lines.extend(notes)
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("ROUTED SLACK FAIL" if faults else "ROUTED SLACK PASS")
    text = "\n".join(lines) + "\n"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "routed_slack.rpt").write_text(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
