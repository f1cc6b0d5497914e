#!/usr/bin/env python3
import argparse
import os
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checking
from parasitics import plain

STAGES = ("place", "cts", "groute")
BINDING_STAGE = "groute"
# Rows of a sign-off session are rounded to a femtosecond, the flow's files to 0.01 ps.
ROUNDING_PS = 0.01
# Endpoints this close to the worst at sign-off are shown apart, as the
# written margins also cover their offsets.
NEAR_PS = 50.0
# Share of the sign-off endpoints that every stage must also time, so that a
# renamed or lost endpoint cannot thin out the comparison unseen.
MATCHED_SHARE = 0.99


def read_margins(check, settings):
    checking.need_file(check, settings)
    names = [f"margin_{stage}_ps" for stage in STAGES]
    script = f"source {{{settings}}}\n" + "".join(f"puts ${name}\n" for name in names)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=30,
                                cwd=checking.REPOSITORY)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        check.stop("margins", f"cannot read {settings}: {error}")
    values = result.stdout.split()
    if result.returncode != 0 or len(values) != len(names):
        check.stop("margins", f"{settings} does not set {', '.join(names)}: {result.stderr.strip()[:160]}")
    try:
        return {stage: float(value) for stage, value in zip(STAGES, values)}
    except ValueError:
        check.stop("margins", f"the margins in {settings} are no numbers: {' '.join(values)}")


def read_stage(check, path):
    checking.need_file(check, path, " (the flow writes it at the end of the stage)")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != ["endpoint", "slack_ps"]:
                    check.stop("stage slack", f"{path} does not start with the header endpoint, slack_ps")
                continue
            try:
                name, slack = fields[0], float(fields[1])
            except (IndexError, ValueError):
                check.stop("stage slack", f"{path} line {number} cannot be read: {line.strip()[:120]}")
            if len(fields) != 2 or not name:
                check.stop("stage slack", f"{path} line {number} cannot be read: {line.strip()[:120]}")
            name = plain(name)
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        check.stop("stage slack", f"{path} holds no endpoint")
    return slacks


def read_signoff(check, path):
    """Setup slack in ps of each endpoint from the sign-off session's rows (slack, max, role, port, ns, end, start)."""
    checking.need_file(check, path, " (run the sign-off command first)")
    slacks = {}
    worst = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[:2] == ["slack", "max"]:
                try:
                    name, slack = plain(fields[5]), float(fields[4]) * 1000.0
                except (IndexError, ValueError):
                    check.stop("sign-off slack", f"{path} line {number} cannot be read: {line.strip()[:120]}")
                slacks[name] = min(slack, slacks.get(name, slack))
            elif fields[:2] == ["worst", "max"]:
                try:
                    worst = float(fields[2]) * 1000.0
                except (IndexError, ValueError):
                    check.stop("sign-off slack", f"{path} line {number} cannot be read: {line.strip()[:120]}")
    if not ended:
        check.stop("sign-off slack", f"{path} is cut off (no end row)")
    if not slacks or worst is None:
        check.stop("sign-off slack", f"{path} holds no setup slack")
    if abs(min(slacks.values()) - worst) > 1.0:
        check.stop("sign-off slack", f"{path}: the worst endpoint has {min(slacks.values()):.1f} ps "
                                     f"but the session reports {worst:.1f} ps")
    return slacks


def body(check):
    build = checking.build_folder()
    parser = argparse.ArgumentParser(description="Compares each stage's endpoint setup slack with sign-off's and holds the written stage margins to it.")
    parser.add_argument("--stages", default=os.path.join(build, "pnr", "reports"),
                        help="folder of endpoint_slack_STAGE.tsv (default BUILD/pnr/reports)")
    parser.add_argument("--signoff", default=os.path.join(build, "signoff", "fibrolite_xbar"),
                        help="output folder of the sign-off command (default BUILD/signoff/fibrolite_xbar)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS", help="sign-off's slow corner")
    parser.add_argument("--settings", default=os.path.join(checking.REPOSITORY, "flow", "settings.tcl"))
    options = parser.parse_args()

    margins = read_margins(check, os.path.abspath(options.settings))
    signoff_file = os.path.join(options.signoff, "timing", options.mode, options.corner, "sta.tsv")
    signoff = read_signoff(check, signoff_file)
    failing = {name for name, slack in signoff.items() if slack < 0}
    if failing:
        critical = failing
        print(f"sign-off: {len(signoff)} endpoints, {len(failing)} fail setup, worst {min(signoff.values()):.1f} ps")
    else:
        closest = min(signoff.values())
        critical = {name for name, slack in signoff.items() if slack <= closest + ROUNDING_PS}
        print(f"sign-off: {len(signoff)} endpoints, none fails setup, closest {closest:.1f} ps at {sorted(critical)[0]}")

    near = [name for name, slack in signoff.items() if slack < min(signoff.values()) + NEAR_PS]
    print(f"Offsets are stage minus sign-off slack in ps. Near is the largest over the {len(near)} endpoints "
          f"within {NEAR_PS:g} ps of the worst, needed the largest over those that fail or else the closest.")
    print(f"{'stage':<8} {'ends':>7} {'median':>8} {'worst':>8} {'near':>8} {'needed':>8} {'margin':>8} {'escapes':>8}")
    escapes = {}
    figures = []
    notes = []
    for stage in STAGES:
        slacks = read_stage(check, os.path.join(options.stages, f"endpoint_slack_{stage}.tsv"))
        matched = [name for name in signoff if name in slacks]
        if len(matched) < MATCHED_SHARE * len(signoff):
            check.stop(stage, f"only {len(matched)} of {len(signoff)} sign-off endpoints are timed at {stage}")
        offsets = [slacks[name] - signoff[name] for name in matched]
        median = statistics.median(offsets)
        worst = max(offsets)
        seen = [name for name in critical if name in slacks]
        if not seen:
            check.stop(stage, f"no endpoint that fails or comes closest to failing sign-off is timed at {stage}")
        needed = max(slacks[name] - signoff[name] for name in seen)
        near_worst = max(slacks[name] - signoff[name] for name in near if name in slacks)
        escapes[stage] = sorted((name for name in failing if name in slacks and slacks[name] >= margins[stage]),
                                key=lambda name: signoff[name])
        print(f"{stage:<8} {len(matched):>7} {median:>8.1f} {worst:>8.1f} {near_worst:>8.1f} {needed:>8.1f} "
              f"{margins[stage]:>8.1f} {len(escapes[stage]):>8}")
        figures += [f"stage_offset_{stage}_median_ps = {median:.1f}", f"stage_offset_{stage}_worst_ps = {worst:.1f}",
                    f"stage_margin_{stage}_needed_ps = {needed:.1f}"]
        if stage != BINDING_STAGE:
            figures.append(f"stage_margin_{stage}_escapes = {len(escapes[stage])}")
        detail = (f"margin_{stage}_ps {margins[stage]:g} against {needed:.1f} needed, "
                  f"{len(escapes[stage])} endpoints meet it and fail sign-off")
        if escapes[stage]:
            first = escapes[stage][0]
            detail += f", first {first} ({slacks[first]:.1f} ps at {stage}, {signoff[first]:.1f} at sign-off)"
        notes.append((stage, detail, not escapes[stage] and margins[stage] >= needed - ROUNDING_PS))
    for stage, detail, passed in notes:
        if stage == BINDING_STAGE:
            check.report(f"{stage} margin", passed, detail)
        else:
            print(f"note  {stage + ' margin':<24} {detail}")
    print("\n".join(figures))
    count = len(escapes[BINDING_STAGE])
    return count, f"{count} endpoints meet margin_{BINDING_STAGE}_ps {margins[BINDING_STAGE]:g} and fail sign-off"


if __name__ == "__main__":
    checking.main(checking.Check("stage margins", "stage_margin_groute_escapes"), body)
