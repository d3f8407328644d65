#!/usr/bin/env python3

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stil_pattern import DOMAINS, FS_PER_NS, KIND_DRIVE, Stil, StilError  # noqa: E402

TOLERANCE_NS = 0.001
REPORT_LIMIT = 5


class Checks:
    def __init__(self, domain):
        self.domain = domain
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {self.domain}: {message}")
        return condition


def lines(path):
    if not path.is_file():
        raise StilError(f"{path} missing, the simulation did not finish")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def pin_rises(path, inputs, clock, after, before):
    index = inputs.index(clock)
    rises = []
    for line in path.read_text().split():
        when, kind, number, value = int(line[:16], 16), int(line[16], 16), int(line[17:21], 16), int(line[21], 16)
        if kind == KIND_DRIVE and number == index and value == 1 and after <= when < before:
            rises.append(when / FS_PER_NS)
    return rises


def check_pulses(checks, folder, info, domains_of_cells, gated):
    domain = DOMAINS.index(checks.domain)
    period = info["period_fs"] / FS_PER_NS
    roots = {}
    cells = {}
    for words in lines(folder / "pulses.txt"):
        if words[0] == "root":
            roots.setdefault(int(words[1]), {}).update(rises=int(words[2]), falls=int(words[3]), unknown=int(words[4]))
        elif words[0] in ("rise", "fall"):
            roots[int(words[1])].setdefault(words[0], []).append(float(words[2]))
        elif words[0] == "flop":
            cells[int(words[1])] = int(words[2])

    # the tree root at each controller's clock mux
    summary = []
    for number, name in enumerate(DOMAINS):
        root = roots.get(number, {})
        rises, falls, unknown = root.get("rises", -1), root.get("falls", -1), root.get("unknown", -1)
        summary.append(f"{name} {rises}")
        if number != domain:
            checks.check(rises == 0 and falls == 0 and unknown == 0,
                         f"{name} tree got {rises} rising and {falls} falling edges and {unknown} unknown values "
                         f"in capture_{checks.domain}, none allowed")
            continue
        checks.check(unknown == 0, f"{name} tree went unknown {unknown} times in capture_{name}")
        if not checks.check(rises == 2 and falls == 2,
                            f"{name} tree got {rises} pulses ({falls} falling edges) in capture_{name}, not 2"):
            continue
        rise, fall = root["rise"], root["fall"]
        spacing = rise[1] - rise[0]
        widths = [fall[0] - rise[0], fall[1] - rise[1]]
        checks.check(abs(spacing - period) <= TOLERANCE_NS,
                     f"{name} pulses {spacing:.3f} ns apart, functional period {period:.3f} ns")
        checks.check(all(abs(width - period / 2) <= TOLERANCE_NS for width in widths),
                     f"{name} pulses high for {widths[0]:.3f} and {widths[1]:.3f} ns, not {period / 2:.3f} ns")
        fall_time = info["scan_en_falls"][-1] / FS_PER_NS if info["scan_en_falls"] else 0.0
        edges = pin_rises(folder / "events.hex", list(info["capture_inputs"]), f"clk_{name}",
                          info["scan_en_falls"][-1] if info["scan_en_falls"] else 0, info["window"][1])
        numbers = [next((count + 1 for count, when in enumerate(edges) if abs(when - time) <= TOLERANCE_NS), 0)
                   for time in rise]
        print(f"{checks.domain}: {name} tree pulses at {rise[0]:.3f} and {rise[1]:.3f} ns, {spacing:.3f} ns apart, "
              f"high {widths[0]:.3f} and {widths[1]:.3f} ns, on rising edges {numbers[0]} and {numbers[1]} of "
              f"clk_{name} after scan_en falls at {fall_time:.3f} ns")

    # register clock pins
    for number, name in enumerate(DOMAINS):
        counts = Counter(cells.get(cell, -1) for cell, owner in enumerate(domains_of_cells) if owner == number)
        text = ", ".join(f"{count} pulses {flops}" for count, flops in sorted(counts.items()))
        print(f"{checks.domain}: {name} scan flop clock pins in the capture window: {text}")
        if number != domain:
            checks.check(set(counts) == {0}, f"{name} scan flops clocked in capture_{checks.domain}: {text}")
        else:
            free = Counter(cells.get(cell, -1) for cell, owner in enumerate(domains_of_cells)
                           if owner == number and not gated[cell])
            behind = Counter(cells.get(cell, -1) for cell, owner in enumerate(domains_of_cells)
                             if owner == number and gated[cell])
            print(f"{checks.domain}: of these, {sum(free.values())} without a functional clock gate got "
                  + ", ".join(f"{count} pulses {flops}" for count, flops in sorted(free.items()))
                  + f", and {sum(behind.values())} behind one got "
                  + ", ".join(f"{count} pulses {flops}" for count, flops in sorted(behind.items())))
            checks.check(set(free) == {2}, f"{name} scan flops without a functional clock gate in capture_{name}: "
                                           + ", ".join(f"{count} pulses {flops}" for count, flops in sorted(free.items()))
                                           + ", 2 pulses each expected")
            checks.check(not behind or max(behind) <= 2,
                         f"{name} scan flops behind a functional clock gate got up to {max(behind or [0])} pulses")
    return " ".join(summary)


def run(arguments):
    stil = Stil(Path(arguments.stil).read_text())
    out = Path(arguments.out)
    chains = stil.chains
    names = [name for chain in chains for name, _ in chain["cells"]]
    cell_rows = lines(out / "cell_domains.txt")
    domains_of_cells = [int(line[0]) for line in cell_rows]
    gated = [line[1] == "1" for line in cell_rows]
    offsets = {}
    position = 0
    for chain in chains:
        offsets[chain["name"]] = position
        position += len(chain["cells"])

    memories = lines(out / "memories.txt")
    print(f"{len(memories)} SRAM macros filled at time 0: "
          f"{sum(int(row[2].split('x')[0]) for row in memories)} words, "
          f"{sum(int(row[3]) for row in memories)} output registers")

    failed = 0
    rows = []
    for domain in arguments.domains:
        folder = out / domain
        checks = Checks(domain)
        info = json.loads((folder / "capture.json").read_text())
        load = [line[0] for line in lines(folder / "load.txt")]
        predicted = [line[0] for line in lines(folder / "predicted.txt")]
        snapshots = lines(folder / "snapshot.txt")
        checks.check(len(load) == len(names) and len(predicted) == len(names) and len(snapshots) == len(names),
                     f"{len(load)} load values, {len(predicted)} predictions and {len(snapshots)} cell states "
                     f"for {len(names)} cells")

        # procedure as the prediction assumes it
        checks.check(len(info["scan_en_falls"]) == 1,
                     f"scan_en falls {len(info['scan_en_falls'])} times in capture_{domain}, once expected")
        checks.check(not info["inputs_moving_after_fall"],
                     f"inputs {info['inputs_moving_after_fall']} change after scan_en falls in capture_{domain}")
        pulses = check_pulses(checks, folder, info, domains_of_cells, gated)

        # the prediction starts from the SRAM fill, so no word it reads or writes in the capture may have been
        # changed by test_setup or the load of the STIL-driven run
        memory_rows = lines(folder / "memories.txt")
        changed = [row for row in memory_rows if row[0] == "word"]
        registers = [row for row in memory_rows if row[0] == "register"]
        totals = [row for row in memory_rows if row[0] == "changed"]
        checks.check(len(totals) == 1 and totals[0][1:] == [str(len(changed)), str(len(registers))],
                     f"SRAM comparison of the STIL-driven run incomplete in {folder / 'memories.txt'}")
        checks.check(not registers, f"SRAM output registers changed before capture_{domain}: "
                                    + ", ".join(f"{row[3]} {row[2]}" for row in registers[:3]))
        accesses = lines(folder / "accesses.txt")
        unknown = [int(row[1]) for row in accesses if row[0] == "unknown"]
        accessed = {(row[1], row[2]) for row in accesses if row[0] == "word"}
        checks.check(unknown == [0], f"{unknown} SRAM accesses with an unknown enable or address in the prediction "
                                     f"of capture_{domain}")
        hit = [row for row in changed if (row[1], row[2]) in accessed]
        checks.check(not hit, f"capture_{domain} accesses SRAM words changed before the capture: "
                              + ", ".join(f"{row[3]} word {row[2]}" for row in hit[:3]))
        print(f"{domain}: {len(changed)} SRAM words changed before the capture ("
              + (", ".join(f"{row[3]} word {row[2]} now {row[4]}" for row in changed[:3]) or "none")
              + f"), {len(accessed)} words accessed in the capture, {len(hit)} of them changed")

        # state after the load and after the capture, read from the flops
        for chain in chains:
            start = offsets[chain["name"]]
            captured = chain["domain"] == domain
            loaded = [snapshots[start + position][0] for position in range(len(chain["cells"]))]
            wrong = [position for position, value in enumerate(loaded) if value != load[start + position]]
            checks.check(not wrong, f"{chain['name']}: {len(wrong)} of {len(loaded)} cells not at their load value "
                                    f"after load_unload, first at position {wrong[:1]}")
            after = [snapshots[start + position][1] for position in range(len(chain["cells"]))]
            wanted = predicted[start:start + len(after)] if captured else load[start:start + len(after)]
            wrong = [position for position, value in enumerate(after)
                     if wanted[position] in "01" and value != wanted[position]]
            checks.check(not wrong, f"{chain['name']}: {len(wrong)} cells differ from the "
                                    f"{'prediction' if captured else 'load'} after capture_{domain}, "
                                    f"first at position {wrong[:1]}")

        # unload at scan_out
        strobes = lines(folder / "strobes.txt")
        observed = [line[0] for line in lines(folder / "observed.txt")]
        checks.check(len(strobes) == len(observed), f"{len(observed)} strobes observed, {len(strobes)} in the pattern")
        compared = Counter()
        wrong = Counter()
        shown = Counter()
        for (signal, event, chain, position), value in zip(strobes, observed):
            if chain == "-":
                checks.check(False, f"strobe of {signal} outside the unload")
                continue
            compared[chain] += 1
            expected = "1" if event == "H" else "0"
            if value != expected:
                wrong[chain] += 1
                if shown[chain] < REPORT_LIMIT:
                    shown[chain] += 1
                    cell = names[offsets[chain] + int(position)]
                    print(f"  {chain} position {position} ({cell}): scan_out {value}, expected {expected}")
        for chain in chains:
            name = chain["name"]
            length = len(chain["cells"])
            captured = chain["domain"] == domain
            excluded = length - compared[name]
            if captured:
                unknown = sum(1 for value in predicted[offsets[name]:offsets[name] + length] if value not in "01")
                checks.check(excluded == unknown,
                             f"{name}: {excluded} positions not strobed, {unknown} predicted unknown")
                checks.check(unknown == 0, f"{name}: {unknown} cells predicted unknown in capture_{domain}")
            else:
                checks.check(excluded == 0, f"{name}: {excluded} positions of a chain that does not capture not strobed")
            checks.check(wrong[name] == 0 and compared[name] > 0,
                         f"{name}: {wrong[name]} of {compared[name]} unloaded bits differ from the "
                         f"{'prediction' if captured else 'load'}")
            rows.append((domain, name, chain["domain"], length, "capture" if captured else "hold",
                         compared[name], wrong[name], excluded))

        # unknown predictions, by the block that holds them
        unknown = Counter()
        for chain in chains:
            if chain["domain"] != domain:
                continue
            for position, (cell, _) in enumerate(chain["cells"]):
                if predicted[offsets[chain["name"]] + position] not in "01":
                    unknown["/".join(cell.split("/")[:-1]) or cell] += 1
        if unknown:
            print(f"{domain}: predicted unknown, by block: "
                  + ", ".join(f"{block} {count}" for block, count in unknown.most_common()))
        print(f"{domain}: {checks.passed} passed, {checks.failed} failed, tree pulses {pulses}")
        failed += checks.failed

    print("")
    print("pattern chain   domain length role    compared wrong excluded")
    for domain, name, chain_domain, length, role, count, bad, excluded in rows:
        print(f"{domain:<7} {name:<7} {chain_domain:<6} {length:6d} {role:<7} {count:8d} {bad:5d} {excluded:8d}")
    total = sum(row[5] for row in rows)
    total_excluded = sum(row[7] for row in rows)
    print(f"\nunloaded bits compared {total}, excluded as predicted unknown {total_excluded}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="checks of the STIL-driven capture simulation")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--domains", nargs="+", default=DOMAINS)
    arguments = parser.parse_args()
    try:
        failed = run(arguments)
    except (StilError, ValueError, IndexError, KeyError, OSError) as error:
        print(f"check error: {error}")
        return 1
    print(f"STIL capture simulation: {'FAIL' if failed else 'PASS'}, {failed} failed checks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
