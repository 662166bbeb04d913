"""Ironwork-ECT ECO round choice"""

import argparse
import pathlib
import re
import shutil
import sys

# Margins at which a routed round ends the ECO rounds, in ps. The slew
# mend leaves entry gate copies alone, and one of them reads 59 to 60 ps at
# the typical corner in every build so far, so the rounds stop on the worst
# clock pin rather than on the mend's target of 56 ps.
SETUP_MARGIN = 0.0
HOLD_MARGIN = 2.0
SLEW_MARGIN = 59.0

# Clock-pin slew limit at the typical corner, in ps
SLEW_LIMIT = 60.0

SUFFIXES = [".odb", ".spef", "_func.result", "_shift.result", "_slew.txt", "_slew.log", ".round"]


def read_result(path, mode):
    fields = path.read_text().split()
    if len(fields) != 8 or fields[0::2] != ["mode", "setup", "tns", "hold"] or fields[1] != mode:
        sys.exit(f"eco pick: unparsed result {path}: {' '.join(fields)}")
    return {name: float(value) for name, value in zip(fields[2::2], fields[3::2])}


def read_candidate(build, stem):
    files = {suffix: build / f"{stem}{suffix}" for suffix in SUFFIXES}
    if stem.endswith("_routed"):
        files[".odb"] = build / f"{stem.removesuffix('_routed')}.odb"
    for suffix, path in files.items():
        if suffix != ".round" and not path.is_file():
            sys.exit(f"eco pick: missing {path}")
    func = read_result(files["_func.result"], "func")
    shift = read_result(files["_shift.result"], "shift")
    slew = [line for line in files["_slew.txt"].read_text().splitlines() if line.strip()]
    worst = re.findall(r"^clock slew: typical corner, \d+ clock pins, worst ([\d.]+) ps",
                       files["_slew.log"].read_text(), re.MULTILINE)
    if len(worst) != 1:
        sys.exit(f"eco pick: no single worst clock-pin slew in {files['_slew.log']}")
    round_path = files[".round"]
    return {
        "stem": stem,
        "files": files,
        "round": round_path.read_text().strip() if round_path.is_file() else stem,
        "func": func,
        "shift": shift,
        "slew": len(slew),
        "worst_slew": float(worst[0]),
        "score": min(func["setup"], func["hold"], shift["hold"]),
    }


def rank(candidate):
    """Rank a round that keeps hold in both modes and the slew limit above any other.

    The threshold step after the rounds recovers setup, but neither hold nor slew.
    """
    clean = (min(candidate["func"]["hold"], candidate["shift"]["hold"]) >= 0.0
             and candidate["worst_slew"] <= SLEW_LIMIT)
    return (clean, candidate["score"])


def describe(candidate):
    func, shift = candidate["func"], candidate["shift"]
    return (f"func setup {func['setup']:+.1f} ps (tns {func['tns']:.1f}), func hold {func['hold']:+.1f} ps, "
            f"shift hold {shift['hold']:+.1f} ps, clock-pin slew {candidate['worst_slew']:.1f} ps "
            f"with {candidate['slew']} clock drivers over the target")


def threshold_trial(build, round_number, log):
    """Decide on the threshold step's trial swaps of a choice that missed setup only."""
    chosen = read_candidate(build, f"6_eco_pick{round_number}")
    lines = re.findall(r"^eco vt find: after, in the repair's view: setup (-?[\d.]+) ps on \d+ endpoints, "
                       r"tns -?[\d.]+ ps, hold (-?[\d.]+) ps", log.read_text(), re.MULTILINE)
    if len(lines) != 1:
        sys.exit(f"eco pick: no single result of the threshold trial in {log}")
    setup, hold = (float(value) for value in lines[0])
    met = setup >= SETUP_MARGIN and hold >= HOLD_MARGIN
    (build / f"6_eco_pick{round_number}.met").write_text("met\n" if met else "open\n")
    print(f"eco pick {round_number}: with the threshold swaps, {chosen['round']} reads func setup {setup:+.1f} ps "
          f"and func hold {hold:+.1f} ps in the repair's view; margins {'met' if met else 'open'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--round", type=int, required=True)
    parser.add_argument("--threshold-log", type=pathlib.Path,
                        help="decide on the threshold step's trial on the round's choice")
    args = parser.parse_args()
    if args.threshold_log:
        threshold_trial(args.build, args.round, args.threshold_log)
        return

    # Judge the round against the choice that it started from
    routed = read_candidate(args.build, f"6_eco_func{args.round}_routed")
    routed["round"] = f"round {args.round}"
    print(f"eco pick {args.round}: round {args.round} routed: {describe(routed)}")
    chosen = routed
    if args.round > 1:
        before = read_candidate(args.build, f"6_eco_pick{args.round - 1}")
        print(f"eco pick {args.round}: its input, {before['round']}: {describe(before)}")
        if rank(routed) < rank(before):
            print(f"eco pick {args.round}: round {args.round} ends worse than its input "
                  f"({routed['score']:+.1f} ps against {before['score']:+.1f} ps, hold and slew "
                  f"{'met' if rank(routed)[0] else 'missed'} against {'met' if rank(before)[0] else 'missed'}), "
                  f"so {before['round']} is kept")
            chosen = before

    # Copy the choice for the next round
    for suffix in SUFFIXES[:-1]:
        target = args.build / f"6_eco_pick{args.round}{suffix}"
        shutil.copyfile(chosen["files"][suffix], f"{target}.part")
        pathlib.Path(f"{target}.part").rename(target)
    (args.build / f"6_eco_pick{args.round}.round").write_text(chosen["round"] + "\n")

    # Decide whether the rounds end here. A choice that misses setup alone is
    # marked for a trial of the threshold step, which swaps cells without
    # changing a wire and took routed rounds from -22.3 to -4.8 ps (run
    # clean-02) and from -7.5 to +10.2 ps (run fresh-01).
    others = (chosen["func"]["hold"] >= HOLD_MARGIN and chosen["shift"]["hold"] >= HOLD_MARGIN
              and chosen["worst_slew"] <= SLEW_MARGIN)
    state = "open"
    if others:
        state = "met" if chosen["func"]["setup"] >= SETUP_MARGIN else "setup"
    (args.build / f"6_eco_pick{args.round}.met").write_text(state + "\n")
    print(f"eco pick {args.round}: {chosen['round']} goes on; margins (setup {SETUP_MARGIN:+.1f} ps, "
          f"hold {HOLD_MARGIN:+.1f} ps, clock-pin slew {SLEW_MARGIN:.1f} ps) "
          f"{dict(met='met', open='open', setup='open for setup alone, so the threshold step is tried')[state]}")


main()
