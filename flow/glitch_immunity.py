#!/usr/bin/env python3
# Glitch immunity of the control pins of the receiving cells, by ngspice on the kit's cell netlists

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass, field

KIT = "ihp-sg13g2"
CORNERS = {
    "slow": ("mos_ss", 1.08, 125),
    "typ": ("mos_tt", 1.20, 25),
    "fast": ("mos_ff", 1.32, -40),
}
WIDTHS = (0.1, 0.3, 1.0)
CONTROL_WIDTH = 2.0
RAMP = 0.1
CLOCK_RAMP = 0.2
SETTLE = 2.0
HARD = 0.5
LOOSE = 0.1
RESOLUTION = 1 / 64
CELLS = {
    "sdfrbpq_1": ("Q", "CLK", "D", "RESET_B", "SCD", "SCE"),
    "sdfrbpq_2": ("Q", "CLK", "D", "RESET_B", "SCD", "SCE"),
    "slgcp_1": ("GCLK", "CLK", "GATE", "SCE"),
    "mux2_1": ("X", "A0", "A1", "S"),
    "mux2_2": ("X", "A0", "A1", "S"),
    "dllrq_1": ("Q", "D", "GATE_N", "RESET_B"),
}


class Failure(Exception):
    pass


@dataclass
class Case:
    cell: str
    pin: str
    direction: str
    setup: str
    storage: bool
    levels: dict
    output: str
    expected: int
    glitch_at: float
    edge: float = None
    high_after_edge: bool = False
    events: dict = field(default_factory=dict)

    @property
    def name(self):
        return f"{self.cell}-{self.pin}-{self.direction}-{self.setup}"

    @property
    def base(self):
        return 1 if self.direction == "fall" else 0


def flop_cases(cell, edge_pins):
    capture = {"CLK": [(0.5, 1), (1.0, 0)]}
    rising = {"CLK": [(0.5, 1)]}
    cases = [
        Case(cell, "RESET_B", "fall", "clklow", True, {"CLK": 0, "D": 1, "SCD": 1, "SCE": 0},
             "Q", 1, 2.5, events=capture),
        Case(cell, "RESET_B", "fall", "clkhigh", True, {"CLK": 0, "D": 1, "SCD": 1, "SCE": 0},
             "Q", 1, 2.5, events=rising),
        Case(cell, "CLK", "rise", "holdq1d0", True, {"RESET_B": 1, "D": 1, "SCD": 1, "SCE": 0},
             "Q", 1, 2.5, events={**capture, "D": [(1.3, 0)], "SCD": [(1.3, 0)]}),
        Case(cell, "CLK", "fall", "holdq1d0", True, {"CLK": 0, "RESET_B": 1, "D": 1, "SCD": 1, "SCE": 0},
             "Q", 1, 2.5, events={**rising, "D": [(1.3, 0)], "SCD": [(1.3, 0)]}),
    ]
    if edge_pins:
        edge = {"CLK": [(0.5, 1), (1.0, 0), (3.0, 1)]}
        cases += [
            Case(cell, "SCE", "rise", "edge", True, {"RESET_B": 1, "CLK": 0, "D": 1, "SCD": 0},
                 "Q", 1, 3.0, edge=3.0, events=edge),
            Case(cell, "SCE", "fall", "edge", True, {"RESET_B": 1, "CLK": 0, "D": 0, "SCD": 1},
                 "Q", 1, 3.0, edge=3.0, events=edge),
        ]
    return cases


def gate_cases():
    cell = "slgcp_1"
    edge = {"CLK": [(0.5, 1), (1.0, 0), (3.0, 1)]}
    return [
        Case(cell, "CLK", "rise", "enabled", False, {"GATE": 1, "SCE": 0}, "GCLK", 0, 2.5,
             events={"CLK": [(0.5, 1), (1.0, 0)]}),
        Case(cell, "CLK", "fall", "latched0", False, {"CLK": 0, "GATE": 0, "SCE": 0}, "GCLK", 0, 2.5,
             events={"CLK": [(0.5, 1)], "GATE": [(1.0, 1)]}),
        Case(cell, "CLK", "fall", "enabled", False, {"CLK": 0, "GATE": 1, "SCE": 0}, "GCLK", 1, 2.5,
             events={"CLK": [(0.5, 1)]}),
        Case(cell, "GATE", "rise", "edge", False, {"CLK": 0, "SCE": 0}, "GCLK", 0, 3.0, edge=3.0,
             events=edge),
        Case(cell, "GATE", "fall", "edge", False, {"CLK": 0, "SCE": 0}, "GCLK", 0, 3.0, edge=3.0,
             high_after_edge=True, events=edge),
        Case(cell, "SCE", "rise", "edge", False, {"CLK": 0, "GATE": 0}, "GCLK", 0, 3.0, edge=3.0,
             events=edge),
        Case(cell, "SCE", "fall", "edge", False, {"CLK": 0, "GATE": 0}, "GCLK", 0, 3.0, edge=3.0,
             high_after_edge=True, events=edge),
    ]


def mux_cases(cell):
    cases = []
    for direction, select in (("rise", 0), ("fall", 1)):
        for held in (0, 1):
            inputs = {"A0": held, "A1": 1 - held} if select == 0 else {"A0": 1 - held, "A1": held}
            cases.append(Case(cell, "S", direction, f"x{held}", False, inputs, "X", held, 1.5))
    return cases


def latch_cases():
    return [Case("dllrq_1", "GATE_N", "fall", "holdq1d0", True, {"GATE_N": 0, "D": 1, "RESET_B": 1},
                 "Q", 1, 2.5, events={"GATE_N": [(0.5, 1)], "D": [(1.0, 0)]})]


def all_cases():
    return (flop_cases("sdfrbpq_1", True) + flop_cases("sdfrbpq_2", False) + gate_cases()
            + mux_cases("mux2_1") + mux_cases("mux2_2") + latch_cases())


# Kit netlists: the ngspice netlist must hold the same transistors as the CDL
def subcircuits(path, prefix):
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            keyword = words[0].lower()
            if keyword == ".subckt":
                current = words[1]
                cells[current] = {"pins": words[2:], "devices": {}}
            elif keyword == ".ends":
                current = None
            elif current and words[0][0].upper() == prefix:
                parameters = dict(word.lower().split("=", 1) for word in words[6:] if "=" in word)
                cells[current]["devices"][words[0][1:].upper()] = (
                    tuple(words[1:6]), parameters.get("w"), parameters.get("l"),
                    parameters.get("ng"), parameters.get("m"))
    return cells


def check_netlists(cdl_path, spice_path, cases):
    cdl = subcircuits(cdl_path, "M")
    spice = subcircuits(spice_path, "X")
    for cell in sorted({case.cell for case in cases} | {"inv_1"}):
        name = f"sg13g2_{cell}"
        if name not in cdl or name not in spice:
            raise Failure(f"{name} is missing from the kit's netlists")
        if cdl[name]["pins"] != spice[name]["pins"] or cdl[name]["devices"] != spice[name]["devices"]:
            raise Failure(f"{name} differs between the CDL and the ngspice netlist")
    for case in cases:
        pins = cdl[f"sg13g2_{case.cell}"]["pins"]
        if pins != [*CELLS[case.cell], "VDD", "VSS"]:
            raise Failure(f"sg13g2_{case.cell}: pin order {' '.join(pins)} in the kit")
        for pin in [case.pin, case.output, *case.levels, *case.events]:
            if pin not in pins:
                raise Failure(f"{case.name}: sg13g2_{case.cell} has no pin {pin}")
        held = ([case.levels.get(case.pin, case.base)] + [level for _, level in case.events.get(case.pin, [])])[-1]
        if held != case.base:
            raise Failure(f"{case.name}: {case.pin} is not held at the level the glitch starts from")
    return cdl


# Deck
def step_source(events, start, vdd, ramp):
    points = [(0.0, start * vdd)]
    level = start
    for time, new in events:
        points += [(time, level * vdd), (time + ramp, new * vdd)]
        level = new
    return points


def glitch_source(case, events, vdd, peak, width, apex):
    start = case.levels.get(case.pin, case.base)
    points = step_source(events, start, vdd, CLOCK_RAMP if case.pin in ("CLK", "GATE_N") else RAMP)
    level = case.base * vdd
    swing = -peak * vdd if case.base else peak * vdd
    points += [(apex - width / 2, level), (apex, level + swing), (apex + width / 2, level)]
    times = [time for time, _ in points]
    if times != sorted(times):
        raise Failure(f"{case.name}: the glitch overlaps the set-up events")
    return points


def pwl(points):
    return "PWL(" + " ".join(f"{time:.4f}n {value:.4f}" for time, value in points) + ")"


# A glitch wider than the control pulse moves the clock edge under test, and every event from it on,
# later by as much as the sweep reaches back
def timeline(case, width):
    if case.edge is None:
        return None, case.events
    delay = max(0.0, 2.4 + width - case.edge)
    events = {pin: [(time + delay if time >= case.edge else time, level) for time, level in steps]
              for pin, steps in case.events.items()}
    return case.edge + delay, events


# Apex times swept around the clock edge for the pins that act only at an edge
def alignments(case, width, step):
    if case.edge is None:
        return [case.glitch_at + max(0.0, (width - CONTROL_WIDTH) / 2)]
    edge, _ = timeline(case, width)
    first = edge - 0.4 - width / 2
    count = int(round((edge + 0.3 + width / 4 - first) / step))
    return [round(first + index * step, 4) for index in range(count + 1)]


def write_deck(path, case, corner, width, peak, apex, kit_root, models):
    library, vdd, temperature = CORNERS[corner]
    start = apex - width / 2
    end = apex + width / 2 + SETTLE
    edge, events = timeline(case, width)
    window = max(edge + 0.5, start) if case.high_after_edge else start
    cell = f"sg13g2_{case.cell}"
    nodes = {pin: pin.lower() for pin in CELLS[case.cell]}
    nodes[case.output] = "out"
    lines = [
        f"* {case.name} {corner} width {width} ns peak {peak:.4f} apex {apex:.4f} ns",
        f".lib {models}/cornerMOSlv.lib {library}",
        f".include {kit_root}/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
        f".temp {temperature}",
        f"VDD vdd 0 {vdd}",
    ]
    for pin, level in case.levels.items():
        if pin != case.pin:
            ramp = CLOCK_RAMP if pin == "CLK" else RAMP
            lines.append(f"V{pin} {nodes[pin]} 0 {pwl(step_source(events.get(pin, []), level, vdd, ramp))}")
    glitch = glitch_source(case, events.get(case.pin, []), vdd, peak, width, apex)
    lines += [
        f"V{case.pin} {nodes[case.pin]} 0 {pwl(glitch)}",
        "XDUT " + " ".join(nodes[pin] for pin in CELLS[case.cell]) + f" vdd 0 {cell}",
        "XLOAD load out vdd 0 sg13g2_inv_1",
    ]
    step = min(width / 10, 0.02)
    lines += [
        f".tran {step / 2:.4f}n {end + 0.1:.4f}n 0 {step:.4f}n",
        f".meas tran before find v(out) at={start - 0.2:.4f}n",
        f".meas tran extreme {'max' if case.expected == 0 and not case.high_after_edge else 'min'} v(out) "
        f"from={window:.4f}n to={end:.4f}n",
        f".meas tran final find v(out) at={end:.4f}n",
        ".control", "set num_threads=1", ".endc", ".end", "",
    ]
    with open(path, "w") as deck:
        deck.write("\n".join(lines))


MEASURE = re.compile(r"^(before|extreme|final)\s*=\s*([-+0-9.eE]+)", re.MULTILINE)


def simulate(run_dir, deck, vdd):
    result = subprocess.run(["ngspice", "-b", deck], cwd=run_dir, capture_output=True, text=True,
                            timeout=600, env={**os.environ, "PDK": KIT, "OMP_NUM_THREADS": "1"})
    output = result.stdout + result.stderr
    with open(os.path.join(run_dir, deck[:-3] + ".log"), "w") as log:
        log.write(output)
    errors = [line.strip() for line in output.splitlines() if re.search(r"error", line, re.I)]
    if result.returncode != 0 or errors:
        raise Failure(f"{deck} did not run: {(errors or ['exit code %d' % result.returncode])[0]}")
    values = {kind: float(value) / vdd for kind, value in MEASURE.findall(result.stdout)}
    if len(values) != 3:
        raise Failure(f"{deck}: {len(values)} of 3 measurements parsed")
    return values


class Job:
    def __init__(self, case, corner, width, run_dir, kit_root, models):
        self.case, self.corner, self.width = case, corner, width
        self.run_dir, self.kit_root, self.models = run_dir, kit_root, models
        self.cache = {}
        self.runs = 0

    # Output disturbance as a fraction of the supply, and whether the cell acted falsely
    def run(self, peak, apex, width=None):
        width = width or self.width
        key = (round(peak, 6), apex, width)
        if key not in self.cache:
            deck = f"{self.corner}_{self.case.name}_{self.width:g}_w{width:g}_a{apex:.4f}_p{peak:.4f}.sp"
            write_deck(os.path.join(self.run_dir, deck), self.case, self.corner, width, peak, apex,
                       self.kit_root, self.models)
            measure = simulate(self.run_dir, deck, CORNERS[self.corner][1])
            self.runs += 1
            if abs(measure["before"] - self.case.expected) > LOOSE:
                raise Failure(f"{deck}: output at {measure['before']:.2f} of the supply before the glitch")
            expected = 1 if self.case.high_after_edge else self.case.expected
            excursion = abs(measure["extreme"] - expected)
            flipped = abs(measure["final"] - expected) > HARD if self.case.storage else excursion > HARD
            self.cache[key] = (flipped, excursion)
        return self.cache[key]

    def acting(self, peak, apexes, loose):
        return [apex for apex in apexes
                if (self.run(peak, apex)[1] > LOOSE if loose else self.run(peak, apex)[0])]

    # Bisection on the peak; an alignment that does not act at the upper end is dropped, since its
    # own threshold lies above it
    def bisect(self, low, high, apexes, loose):
        label = f"{self.case.name} {self.corner} {self.width} ns"
        if self.acting(low, apexes, loose):
            raise Failure(f"{label}: acts at a peak of {low:.3f}, the lower end of the search")
        candidates = self.acting(high, apexes, loose)
        if not candidates:
            raise Failure(f"{label}: no action at a peak of {high:.3f}, the upper end of the search")
        while high - low > RESOLUTION:
            middle = (low + high) / 2
            acting = self.acting(middle, candidates, loose)
            if acting:
                high, candidates = middle, acting
            else:
                low = middle
        return high, candidates

    # Edge pins: a coarse sweep of the apex in quarters of the width, then a fine one around the most
    # sensitive apex. The coarse apex lies within an eighth of the width of the worst one, so the fine
    # threshold is at most a quarter lower and the bracket from 0.6 of the coarse one holds it.
    def threshold(self, high, loose):
        coarse_step = self.width / 4
        apexes = alignments(self.case, self.width, coarse_step)
        if not self.acting(high, apexes, loose):
            return None
        peak, candidates = self.bisect(0.0, high, apexes, loose)
        if len(apexes) == 1:
            return peak
        label = f"{self.case.name} {self.corner} {self.width} ns"
        if apexes[0] in candidates or apexes[-1] in candidates:
            raise Failure(f"{label}: the most sensitive apex lies at the end of the sweep")
        centre = candidates[len(candidates) // 2]
        fine = [round(centre + index * coarse_step / 4, 4) for index in range(-4, 5)]
        peak, candidates = self.bisect(peak * 0.6, peak, fine, loose)
        if fine[0] in candidates or fine[-1] in candidates:
            raise Failure(f"{label}: the most sensitive apex lies at the end of the fine sweep")
        return peak

    def measure(self):
        edge, _ = timeline(self.case, CONTROL_WIDTH)
        control_apex = self.case.glitch_at if edge is None else edge - 0.2
        if not self.run(1.0, control_apex, CONTROL_WIDTH)[0]:
            raise Failure(f"{self.case.name} {self.corner}: a full {CONTROL_WIDTH} ns pulse gives no false action")
        hard = self.threshold(1.0, False)
        loose = self.threshold(1.0, True)
        if hard is not None and (loose is None or loose > hard):
            loose = hard
        return hard, loose


def figure(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Glitch immunity of the receiving cells")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "build", "glitch"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--widths", default=",".join(f"{width:g}" for width in WIDTHS))
    parser.add_argument("--only", default="", help="comma-separated case name fragments")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--models", default="")
    arguments = parser.parse_args()

    kit_root = os.path.join(arguments.pdk_root, KIT)
    models = arguments.models or os.path.join(kit_root, "libs.tech", "ngspice", "models")
    cdl_path = os.path.join(kit_root, "libs.ref", "sg13g2_stdcell", "cdl", "sg13g2_stdcell.cdl")
    spice_path = os.path.join(kit_root, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
    spiceinit = os.path.join(kit_root, "libs.tech", "ngspice", ".spiceinit")
    corners = arguments.corners.split(",")
    widths = [float(width) for width in arguments.widths.split(",")]
    cases = [case for case in all_cases()
             if not arguments.only or any(part in case.name for part in arguments.only.split(","))]
    try:
        for path in (cdl_path, spice_path, spiceinit):
            if not os.path.isfile(path):
                raise Failure(f"missing kit file {path}")
        if not cases or any(corner not in CORNERS for corner in corners):
            raise Failure("no case or an unknown corner selected")
        check_netlists(cdl_path, spice_path, cases)

        run_dir = os.path.abspath(arguments.out)
        os.makedirs(run_dir, exist_ok=True)
        shutil.copy(spiceinit, run_dir)

        jobs = [Job(case, corner, width, run_dir, kit_root, models)
                for case in cases for corner in corners for width in widths]
        results = {}
        failures = []
        with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
            futures = {pool.submit(job.measure): job for job in jobs}
            for future in concurrent.futures.as_completed(futures):
                job = futures[future]
                try:
                    results[(job.case.name, job.corner, job.width)] = future.result()
                except Failure as failure:
                    failures.append(str(failure))
    except Failure as failure:
        print(f"glitch immunity: FAIL: {failure}")
        return 1

    header = ["case"] + [f"{corner} {width:g}" for corner in corners for width in widths]
    print("Smallest glitch peak (fraction of the supply) for a false action / for a 10% output disturbance")
    print("\t".join(header))
    for case in cases:
        row = [case.name]
        for corner in corners:
            for width in widths:
                figures = results.get((case.name, corner, width))
                row.append("FAIL" if figures is None else "/".join(figure(value) for value in figures))
        print("\t".join(row))
    print(f"{sum(job.runs for job in jobs)} simulations")
    if failures:
        for failure in sorted(failures):
            print(f"glitch immunity: FAIL: {failure}")
        return 1

    # Lowest over drive strengths and set-ups, for each pin and glitch direction
    print("Lowest by pin and direction (false action / 10% disturbance)")
    print("\t".join(["pin"] + header[1:]))
    kinds = []
    for case in cases:
        kind = (case.cell.split("_")[0], case.pin, case.direction)
        if kind not in kinds:
            kinds.append(kind)
    for kind in kinds:
        row = [" ".join(kind)]
        for corner in corners:
            for width in widths:
                figures = [results[(case.name, corner, width)] for case in cases
                           if (case.cell.split("_")[0], case.pin, case.direction) == kind]
                row.append("/".join(figure(min((value for value in values if value is not None), default=None))
                                    for values in zip(*figures)))
        print("\t".join(row))
    lowest = min((hard, name, corner, width) for (name, corner, width), (hard, _) in results.items()
                 if hard is not None)
    print(f"lowest false-action peak: {lowest[0]:.3f} ({lowest[1]}, {lowest[2]}, {lowest[3]:g} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
