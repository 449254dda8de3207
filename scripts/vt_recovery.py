# ============================================================================
# vt_recovery.py  Choice of LVT cells that take their RVT twins
# ============================================================================
# Run as: python3 scripts/vt_recovery.py --level slice|unit --odb DB --spef DIR
#         --sdc PREFIX --work DIR --swaps FILE [options]
# Each round times the level with the swaps in every mode at SS, TT and FF
# (flow/scripts/vt_recovery_eval.tcl, one openroad session each) and drops
# the swaps that break a floor. Exits 1 when a session fails, when a floor
# is broken where no swap can be blamed, or when the rounds run out before
# every floor holds.

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "TT", "FF")
SWAPPABLE = ("logic", "flop")
UNTIMED = 1e29
ODB_NAMES = {}
TOLERATED = {}
LIMITS_KEPT = {}
SETUP_WINDOW = [-1e9]


def plain(name):
    """The timer's name of a cell, without the database's escapes."""
    return name.replace("\\[", "[").replace("\\]", "]")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "unit"), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="folder with SS.spef, TT.spef and FF.spef")
    parser.add_argument("--sdc", required=True, help="prefix of the mode constraints, e.g. constraints/tcu_slice")
    parser.add_argument("--views", default="", help="slice views of the unit")
    parser.add_argument("--release-views", default=None, help="slice views of the unit's release timing")
    parser.add_argument("--work", required=True)
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--period", type=float, default=1176.0)
    parser.add_argument("--setup-uncertainty", type=float, default=35.0)
    parser.add_argument("--setup-floor", type=float, default=25.0)
    parser.add_argument("--setup-guard", type=float, default=0.5)
    parser.add_argument("--hold-floor", type=float, default=6.0)
    parser.add_argument("--hold-window", type=float, default=30.0)
    parser.add_argument("--hold-tolerance", type=float, default=0.1,
                        help="loss below a release slack under 6 ps that no swap on the path or its clock leaves explains")
    parser.add_argument("--port-hold-tolerance", type=float, default=0.5,
                        help="the same for a path from an input port")
    parser.add_argument("--slew-margin", type=float, required=True)
    parser.add_argument("--depth-shares", default="0.3,0.15,0.05",
                        help="share of the path delay that each choice of cells keeps free, first to last")
    parser.add_argument("--rounds", type=int, default=20)
    parser.add_argument("--check", help="judge this swap list once, and choose nothing")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# One timing of the level
# ----------------------------------------------------------------------------
def run_session(arguments, folder, swaps_file, views, mode, corner):
    out = os.path.join(folder, f"{mode}_{corner}.tsv")
    environment = dict(os.environ)
    environment.update({
        "FLOW_HOME": arguments.flow_home,
        "ECO_CORNER": corner,
        "ECO_MODE": mode,
        "ECO_VIEWS": views,
        "ECO_ODB": arguments.odb,
        "ECO_SWAPS": swaps_file,
        "ECO_SPEF": os.path.join(arguments.spef, f"{corner}.spef"),
        "ECO_SDC": f"{arguments.sdc}_{mode}.sdc",
        "ECO_OUT": out,
        "ECO_PORT_CONES": "1" if arguments.level == "slice" else "0",
        "ECO_HOLD_WINDOW": str(arguments.hold_window),
        "ECO_SETUP_WINDOW": str(SETUP_WINDOW[0]),
        "ECO_SLEW_MARGIN": str(arguments.slew_margin),
    })
    log = out[:-4] + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-no_init", "-threads", "1", "-exit", "flow/scripts/vt_recovery_eval.tcl"],
            stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise RuntimeError(f"session {mode} {corner} failed, see {log}")
    return read_session(out, mode, corner)


def read_session(path, mode, corner):
    session = {"cells": {}, "hold": {}, "setup": {}, "limits": {}, "leaves": {}, "worst": None}
    ended = False
    limit_lines = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "worst":
                session["worst"] = (float(fields[3]), float(fields[4]))
            elif kind == "cell":
                name = plain(fields[1])
                ODB_NAMES[name] = fields[1]
                session["cells"][name] = (fields[2], fields[3], float(fields[4]))
                if fields[5]:
                    session["leaves"].setdefault(fields[5], []).append(name)
            elif kind == "hold":
                cells = [plain(cell) for cell in fields[4].split(",")] if len(fields) > 4 and fields[4] else []
                session["hold"][fields[1]] = (fields[2], float(fields[3]), cells)
            elif kind == "setup":
                cells = [plain(cell) for cell in fields[4].split(",")] if len(fields) > 4 and fields[4] else []
                session["setup"][fields[1]] = (fields[2], float(fields[3]), cells)
            elif kind == "limit":
                cells = [plain(cell) for cell in fields[4].split(",")] if len(fields) > 4 and fields[4] else []
                value, limit = float(fields[2]), float(fields[3])
                if fields[1] not in session["limits"] or value - limit > session["limits"][fields[1]][0] - session["limits"][fields[1]][1]:
                    session["limits"][fields[1]] = (value, limit, cells)
                limit_lines += 1
            elif kind == "end":
                if int(fields[1]) != limit_lines:
                    raise RuntimeError(f"{path}: {limit_lines} limit lines for a count of {fields[1]}")
                ended = True
            else:
                raise RuntimeError(f"{path}: line not parsed: {line.strip()}")
    if not ended or session["worst"] is None:
        raise RuntimeError(f"{path}: session {mode} {corner} wrote no end line")
    return session


def evaluate(arguments, swaps, name, views=None):
    folder = os.path.join(arguments.work, name)
    os.makedirs(folder, exist_ok=True)
    swaps_file = os.path.join(folder, "swaps.txt")
    text = "".join(f"{ODB_NAMES[cell]}\n" for cell in sorted(swaps))
    # A timing of the same swaps that an earlier start left complete is read again
    if os.path.exists(swaps_file) and open(swaps_file).read() == text:
        try:
            return {(mode, corner): read_session(os.path.join(folder, f"{mode}_{corner}.tsv"), mode, corner)
                    for mode in MODES for corner in CORNERS}
        except (OSError, RuntimeError, ValueError, IndexError):
            pass
    with open(swaps_file, "w") as handle:
        handle.write(text)
    jobs = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode in MODES:
            for corner in CORNERS:
                jobs[mode, corner] = pool.submit(run_session, arguments, folder, swaps_file,
                                                 arguments.views if views is None else views, mode, corner)
    return {key: job.result() for key, job in jobs.items()}


# ----------------------------------------------------------------------------
# Floors
# ----------------------------------------------------------------------------
def setup_through(state):
    """Worst setup slack at SS through each cell over the modes."""
    worst = {}
    for mode in MODES:
        for cell, (_, _, slack) in state[mode, "SS"]["cells"].items():
            worst[cell] = min(slack, worst.get(cell, UNTIMED * 10))
    return worst


def level_worst(state, side):
    index = 0 if side == "setup" else 1
    return {key: session["worst"][index] for key, session in state.items()}


def breaches(arguments, state, release, swaps, latest, floor_through):
    """Swaps to drop, each with its reason, and breaches no swap explains."""
    drop = {}
    unexplained = []
    TOLERATED.clear()
    LIMITS_KEPT.clear()
    through = setup_through(state)
    late = [cell for cell in swaps if through.get(cell, UNTIMED) < floor_through]
    recent = [cell for cell in late if cell in latest]
    for cell in recent or late:
        drop.setdefault(cell, f"setup {through[cell]:.1f} ps at SS through it")

    leaves = state["func", "SS"]["leaves"]
    leaf_of = {flop: leaf for leaf, flops in leaves.items() for flop in flops}

    def suspects(capture, launch, path_cells):
        """Swapped cells on a path and its nets, else on its clock leaves."""
        blamed = [cell for cell in path_cells if cell in swaps]
        for cell in (capture, launch):
            blamed += [flop for flop in leaves.get(leaf_of.get(cell), []) if flop in swaps]
        return blamed

    # The level's worst setup slack stays at its release figure. Once no
    # swapped cell is under its own floor, a path under that figure has no
    # swapped cell on it, so a swapped load on its nets or its clock leaves is
    # blamed.
    release_setup = min(level_worst(release, "setup").values())
    setup = min(level_worst(state, "setup").values())
    if setup < release_setup - 1e-3 and not drop:
        blamed_any = False
        for mode in MODES:
            for endpoint, (start, slack, path_cells) in state[mode, "SS"]["setup"].items():
                if slack >= release_setup - 1e-3:
                    continue
                for cell in suspects(endpoint.rsplit("/", 1)[0], start.rsplit("/", 1)[0], path_cells):
                    drop.setdefault(cell, f"setup {slack:.2f} ps at {endpoint} in {mode}, level worst")
                    blamed_any = True
        if not blamed_any:
            unexplained.append(f"worst setup {setup:.2f} ps, release {release_setup:.2f} ps")
    elif setup < release_setup - 1e-3:
        unexplained.append(f"worst setup {setup:.2f} ps, release {release_setup:.2f} ps, "
                           f"with cells under the floor through them dropped first")

    for key, session in state.items():
        release_hold = release[key]["hold"]
        for endpoint, (start, slack, path_cells) in session["hold"].items():
            floor = arguments.hold_floor
            if endpoint in release_hold:
                floor = min(floor, release_hold[endpoint][1])
            if slack >= floor - 1e-3:
                continue
            # A swapped capture flop needs more hold. Otherwise a swapped
            # cell on the path slowed the edge into it, or the swapped flops
            # on the capture or launch clock leaf changed the leaf's load and
            # with it the leaf's delay.
            capture = endpoint.rsplit("/", 1)[0]
            launch = start.rsplit("/", 1)[0]
            blamed = [capture] if capture in swaps else suspects(capture, launch, path_cells)
            for cell in blamed:
                drop.setdefault(cell, f"hold {slack:.1f} ps at {endpoint} in {key[0]} at {key[1]}")
            # A port's budget counts from the mean clock arrival, which the
            # swapped flops' clock-pin loads move too.
            tolerance = arguments.hold_tolerance if "/" in start else arguments.port_hold_tolerance
            if not blamed and slack >= floor - tolerance:
                TOLERATED[key[0], key[1], endpoint] = floor - slack
            elif not blamed:
                unexplained.append(f"hold {slack:.2f} ps at {endpoint} in {key[0]} at {key[1]}, floor {floor:.2f}")

        release_limits = release[key]["limits"]
        for pin, (value, limit, cells) in session["limits"].items():
            if pin in release_limits and value <= release_limits[pin][0] + 1e-3:
                continue
            blamed = [cell for cell in cells if cell in swaps]
            for cell in blamed:
                drop.setdefault(cell, f"limit at {pin} in {key[0]} at {key[1]}: {value:.1f} against {limit:.1f}")
            # A pin that no swap drives or loads can move a little with the
            # slice views. It stands if it was over the margin in release 1.0
            # already or stays within the limit itself.
            margined = abs(limit - 320.0 * (1.0 - arguments.slew_margin / 100.0)) < 0.01
            hard_limit = 320.0 if margined else limit
            if not blamed and (pin in release_limits or value <= hard_limit):
                LIMITS_KEPT[key[0], key[1], pin] = value - (release_limits[pin][0] if pin in release_limits else limit)
            elif not blamed:
                unexplained.append(f"limit at {pin} in {key[0]} at {key[1]}: {value:.1f} against {limit:.1f}")
    return drop, unexplained


def new_candidates(arguments, state, swaps, floor_through, depth_share):
    """Unswapped LVT cells whose slack covers every cell of their paths taking RVT."""
    effective_period = arguments.period - arguments.setup_uncertainty
    through = setup_through(state)
    chosen = set()
    for cell, (master, cell_class, _) in state["func", "SS"]["cells"].items():
        if cell in swaps or cell_class not in SWAPPABLE or not master.endswith("_ASAP7_75t_L"):
            continue
        slack = through.get(cell, UNTIMED)
        if slack >= UNTIMED:
            chosen.add(cell)
        elif slack >= floor_through + depth_share * max(0.0, effective_period - slack):
            chosen.add(cell)
    return chosen


# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
def class_counts(state, swaps):
    counts = {}
    for cell, (master, cell_class, _) in state["func", "SS"]["cells"].items():
        if cell_class in ("physical", "macro"):
            continue
        row = counts.setdefault(cell_class, {"cells": 0, "lvt_left": 0, "swapped": 0})
        row["cells"] += 1
        row["lvt_left"] += master.endswith("_ASAP7_75t_L") and cell not in swaps
        row["swapped"] += cell in swaps
    return counts


def check_list(arguments, release, floor_through):
    with open(arguments.check) as handle:
        swaps = {plain(line.strip()) for line in handle if line.strip()}
    state = evaluate(arguments, swaps, "check")
    drop, unexplained = breaches(arguments, state, release, swaps, swaps, floor_through)
    for cell, reason in sorted(drop.items())[:20]:
        print(f"VT-RECOVERY breach: {cell}: {reason}")
    for text in unexplained[:20]:
        print(f"VT-RECOVERY breach: {text}")
    if drop or unexplained:
        print(f"VT-RECOVERY FAIL: {len(drop)} of {len(swaps)} swaps break a floor, "
              f"{len(unexplained)} breaches without a swap to blame")
        sys.exit(1)
    print(f"VT-RECOVERY PASS: {len(swaps)} swaps keep every floor")
    sys.exit(0)


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    release = evaluate(arguments, set(), "round_0", arguments.release_views)
    release_setup = min(slack for (mode, corner), slack in level_worst(release, "setup").items() if corner == "SS")
    floor_through = max(arguments.setup_floor, release_setup + arguments.setup_guard)
    SETUP_WINDOW[0] = release_setup + 1.0
    print(f"VT-RECOVERY release: worst setup {release_setup:.2f} ps at SS, floor through a swapped cell "
          f"{floor_through:.2f} ps", flush=True)

    if arguments.check:
        check_list(arguments, release, floor_through)

    shares = [float(share) for share in arguments.depth_shares.split(",")]
    swaps = new_candidates(arguments, release, set(), floor_through, shares[0])
    latest = set(swaps)
    print(f"VT-RECOVERY round 1: {len(swaps)} cells chosen at a share of {shares[0]}", flush=True)
    history = []
    choice = 1
    state = release
    for round_number in range(1, arguments.rounds + 1):
        state = evaluate(arguments, swaps, f"round_{round_number}")
        drop, unexplained = breaches(arguments, state, release, swaps, latest, floor_through)
        reasons = {}
        for reason in drop.values():
            kind = reason.split()[0]
            reasons[kind] = reasons.get(kind, 0) + 1
        history.append({"round": round_number, "swaps": len(swaps), "dropped": reasons,
                        "unexplained": unexplained[:20]})
        print(f"VT-RECOVERY round {round_number}: {len(swaps)} swaps, dropped {len(drop)} {reasons}, "
              f"{len(unexplained)} breaches without a swap to blame", flush=True)
        for text in unexplained[:20]:
            print(f"  {text}")
        if drop:
            swaps -= set(drop)
            latest -= set(drop)
            continue
        if unexplained:
            print("VT-RECOVERY FAIL: a floor is broken where no swap can be blamed")
            sys.exit(1)
        if choice < len(shares):
            latest = new_candidates(arguments, state, swaps, floor_through, shares[choice])
            choice += 1
            if latest:
                swaps |= latest
                print(f"VT-RECOVERY round {round_number}: {len(latest)} more cells chosen at a share of "
                      f"{shares[choice - 1]}", flush=True)
                continue
        break
    else:
        print("VT-RECOVERY FAIL: rounds ran out before every floor held")
        sys.exit(1)

    with open(arguments.swaps, "w") as handle:
        handle.write("".join(f"{ODB_NAMES[cell]}\n" for cell in sorted(swaps)))
    summary = {
        "level": arguments.level,
        "floor_through_ps": floor_through,
        "rounds": history,
        "setup_ps": {f"{mode}/{corner}": [release[mode, corner]["worst"][0], state[mode, corner]["worst"][0]]
                     for mode, corner in release},
        "hold_ps": {f"{mode}/{corner}": [release[mode, corner]["worst"][1], state[mode, corner]["worst"][1]]
                    for mode, corner in release},
        "classes": class_counts(state, swaps),
        "swaps": len(swaps),
        "limits_without_swap": {"pins": len(LIMITS_KEPT), "worst_change": max(LIMITS_KEPT.values(), default=0.0)},
        "hold_within_tolerance": {"checks": len(TOLERATED),
                                  "worst_loss_ps": max(TOLERATED.values(), default=0.0)},
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    for key, (before, after) in summary["setup_ps"].items():
        hold_before, hold_after = summary["hold_ps"][key]
        print(f"VT-RECOVERY {key}: setup {before:.2f} -> {after:.2f} ps, hold {hold_before:.2f} -> {hold_after:.2f} ps")
    for cell_class, row in sorted(summary["classes"].items()):
        print(f"VT-RECOVERY class {cell_class}: {row['cells']} cells, {row['lvt_left']} stay LVT, {row['swapped']} swapped")
    print(f"VT-RECOVERY hold: {len(TOLERATED)} checks under 6 ps lose up to "
          f"{max(TOLERATED.values(), default=0.0):.3f} ps through the clock tree's loads")
    print(f"VT-RECOVERY limits: {len(LIMITS_KEPT)} pins that no swap drives or loads stand over the margin "
          f"as in release 1.0 or within their limit")
    print(f"VT-RECOVERY PASS: {len(swaps)} cells take RVT")


if __name__ == "__main__":
    main()
