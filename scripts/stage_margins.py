#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

STAGES = ("place", "cts", "groute", "route")


def fail(text):
    print(f"stage margins: {text}")
    print("STAGE MARGINS FAIL")
    sys.exit(1)


def read_table(path):
    """Setup slack in ns by (endpoint, check), and the header fields of the dump."""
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


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def breaks(stage_slack, signoff_slack, margin, reach):
    """Whether some tightening of the design, from none up to the reach, leaves the endpoint on
    or above the margin at the stage and below zero at sign-off."""
    if stage_slack < margin:
        return False
    tightening = min(reach, stage_slack - margin)
    return signoff_slack - tightening < 0


def ceil_ps(value):
    return math.ceil(round(value * 1000, 6)) / 1000


def main():
    parser = argparse.ArgumentParser(description="Setup margin of each layout stage against sign-off")
    parser.add_argument("--run", required=True, help="the run whose tables these are")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--stage", action="append", default=[], help="NAME=TABLE")
    parser.add_argument("--margin", action="append", default=[],
                        help="NAME=NS, a given margin to check in place of the derived one")
    parser.add_argument("--limit", type=float, required=True, help="largest margin, as a share of the period")
    parser.add_argument("--endpoints", type=int, default=200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff, signoff_header = read_table(args.signoff)
    if "period" not in signoff_header:
        fail(f"{args.signoff} gives no clock period")
    period = float(signoff_header["period"])
    stages = dict(item.split("=", 1) for item in args.stage)
    given = {name: float(value) for name, value in (item.split("=", 1) for item in args.margin)}
    missing = [name for name in STAGES if name not in stages]
    if missing:
        fail("no table for " + " ".join(missing))
    unknown = sorted(set(given) - set(STAGES))
    if unknown:
        fail("margin given for unknown stage " + " ".join(unknown))
    if len(signoff) < args.endpoints:
        fail(f"sign-off has {len(signoff)} endpoints, fewer than {args.endpoints}")
    limit_ns = args.limit * period

    # The margin covers the loss of the endpoints that sign-off sees worst. Were the whole design
    # tighter by up to the slack of the last of them, these and no others would fail at sign-off,
    # so each of them that met the margin at the stage must keep the loss within it.
    ranked = sorted(signoff, key=lambda key: (signoff[key], key))
    worst = ranked[:args.endpoints]
    reach = max(0.0, signoff[worst[-1]])

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows, faults, losses_out = [], [], []
    for name in STAGES:
        slack, header = read_table(stages[name])
        common = [key for key in ranked if key in slack]
        unseen = [key for key in worst if key not in slack]
        if unseen:
            faults.append(f"{name}: {len(unseen)} of the {args.endpoints} worst sign-off endpoints are not timed, "
                          f"{unseen[0][0]} first")
        loss = {key: slack[key] - signoff[key] for key in common}
        for key in common:
            losses_out.append(f"{name}\t{key[0]}\t{key[1]}\t{slack[key]:.6f}\t{signoff[key]:.6f}\t{loss[key]:.6f}")
        judged = [key for key in worst if key in loss]
        largest = max(judged, key=lambda key: loss[key])
        derived = ceil_ps(max(0.0, loss[largest]))
        margin = given.get(name, derived)

        # CONDITION
        broken = [key for key in common if breaks(slack[key], signoff[key], margin, reach)]
        for key in broken[:10]:
            print(f"{name}: {key[0]} ({key[1]}) has {slack[key]:.3f} ns at the stage and {signoff[key]:.3f} ns "
                  f"at sign-off, a loss of {loss[key]:.3f} ns over the margin of {margin:.3f} ns")
        if broken:
            faults.append(f"{name}: {len(broken)} endpoints meet the margin of {margin:.3f} ns at the stage "
                          f"and fail at sign-off within a tightening of {reach:.3f} ns")
        if margin > limit_ns:
            faults.append(f"{name}: margin {margin:.3f} ns is over {100 * args.limit:.0f}% of the period "
                          f"({limit_ns:.3f} ns)")
        everything = list(loss.values())
        rows.append({
            "stage": name,
            "margin": margin,
            "source": "given" if name in given else "derived",
            "derived": derived,
            "share": margin / period,
            "compared": len(common),
            "stage_only": len(slack) - len(common),
            "signoff_only": len(signoff) - len(common),
            "judged": len(judged),
            "largest": largest,
            "largest_loss": loss[largest],
            "all_max": max(everything),
            "all_p99": percentile(everything, 0.99),
            "median": percentile(everything, 0.5),
            "parasitics": header.get("parasitics", "?"),
            "database": header.get("database", "?"),
        })

    # TABLES
    (out / "losses.tsv").write_text("stage\tendpoint\tcheck\tstage_ns\tsignoff_ns\tloss_ns\n"
                                    + "\n".join(losses_out) + "\n")
    lines = [
        f"run {args.run}",
        f"sign-off {signoff_header.get('database', '?')} with {signoff_header.get('parasitics', '?')}, "
        f"{len(signoff)} endpoints, worst setup slack {signoff[ranked[0]]:.3f} ns",
        f"limit {100 * args.limit:.0f}% of {period:.3f} ns = {limit_ns:.3f} ns",
        f"statistic: largest loss over the {args.endpoints} worst sign-off endpoints "
        f"(slack up to {reach:.3f} ns)",
        f"condition: no compared endpoint meets the margin at its stage and fails at sign-off, with the design "
        f"as it is or tighter by up to {reach:.3f} ns",
        "",
        f"{'stage':<8}{'margin':>9}{'period':>8}{'from':>10}{'compared':>10}{'max all':>9}{'p99 all':>9}"
        f"{'median':>9}  endpoint with the largest judged loss",
    ]
    for row in rows:
        lines.append(f"{row['stage']:<8}{row['margin']:>9.3f}{100 * row['share']:>7.1f}%{row['source']:>10}"
                     f"{row['compared']:>10}{row['all_max']:>9.3f}{row['all_p99']:>9.3f}{row['median']:>9.3f}  "
                     f"{row['largest'][0]} ({row['largest'][1]}, {row['largest_loss']:.3f} ns)")
    lines.append("")
    for row in rows:
        lines.append(f"{row['stage']}: {row['database']} with {row['parasitics']} parasitics, "
                     f"{row['compared']} endpoints compared, {row['stage_only']} timed at the stage only, "
                     f"{row['signoff_only']} at sign-off only")
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("STAGE MARGINS FAIL" if faults else "STAGE MARGINS PASS")
    text = "\n".join(lines) + "\n"
    (out / "margins.rpt").write_text(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
