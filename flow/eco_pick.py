"""Ironwork-ECT ECO round choice"""

import argparse
import pathlib
import shutil
import sys

# Margins at which a routed round ends the ECO rounds, in ps
SETUP_MARGIN = 0.0
HOLD_MARGIN = 2.0

SUFFIXES = [".odb", ".spef", "_func.result", "_shift.result", "_slew.txt", ".round"]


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
    round_path = files[".round"]
    return {
        "stem": stem,
        "files": files,
        "round": round_path.read_text().strip() if round_path.is_file() else stem,
        "func": func,
        "shift": shift,
        "slew": len(slew),
        "score": min(func["setup"], func["hold"], shift["hold"]),
    }


def describe(candidate):
    func, shift = candidate["func"], candidate["shift"]
    return (f"func setup {func['setup']:+.1f} ps (tns {func['tns']:.1f}), func hold {func['hold']:+.1f} ps, "
            f"shift hold {shift['hold']:+.1f} ps, {candidate['slew']} clock drivers over the slew target")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--round", type=int, required=True)
    args = parser.parse_args()

    # Judge the round against the choice that it started from
    routed = read_candidate(args.build, f"6_eco_func{args.round}_routed")
    routed["round"] = f"round {args.round}"
    print(f"eco pick {args.round}: round {args.round} routed: {describe(routed)}")
    chosen = routed
    if args.round > 1:
        before = read_candidate(args.build, f"6_eco_pick{args.round - 1}")
        print(f"eco pick {args.round}: its input, {before['round']}: {describe(before)}")
        if routed["score"] < before["score"]:
            print(f"eco pick {args.round}: round {args.round} ends worse than its input "
                  f"({routed['score']:+.1f} ps against {before['score']:+.1f} ps), so {before['round']} is kept")
            chosen = before

    # Copy the choice for the next round
    for suffix in SUFFIXES[:-1]:
        target = args.build / f"6_eco_pick{args.round}{suffix}"
        shutil.copyfile(chosen["files"][suffix], f"{target}.part")
        pathlib.Path(f"{target}.part").rename(target)
    (args.build / f"6_eco_pick{args.round}.round").write_text(chosen["round"] + "\n")

    # Decide whether the rounds end here
    met = (chosen["func"]["setup"] >= SETUP_MARGIN and chosen["func"]["hold"] >= HOLD_MARGIN
           and chosen["shift"]["hold"] >= HOLD_MARGIN and chosen["slew"] == 0)
    (args.build / f"6_eco_pick{args.round}.met").write_text("met\n" if met else "open\n")
    print(f"eco pick {args.round}: {chosen['round']} goes on; margins (setup {SETUP_MARGIN:+.1f} ps, "
          f"hold {HOLD_MARGIN:+.1f} ps, no clock driver over the slew target) {'met' if met else 'open'}")


main()
