#!/usr/bin/env python3
# Reach search for a mutant of the tile

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs/tess_tile.json"
BENCH = ["tb/models/asap7_clock_gate.v", "tb/tess_model_pkg.sv", "tb/mutant_reach_tb.sv"]
MAX_FACTOR = 64
LANES = 16
SECONDS = 900


# hold a bit of the digit estimate in step 16 of coordinate 1's divider, the last step of g_divide_12[1]
def divider_mutation(estimate):
    return {
        "rtl/tess_divider_step.sv": [
            ("  parameter int DIGITS = 1\n", "  parameter int DIGITS = 1,\n  parameter bit STUCK = 1'b0\n"),
            ("assign estimate = sum[8:5] + carry[8:5];", f"assign estimate = {estimate};"),
        ],
        "rtl/tess_divider.sv": [
            ("  parameter int STEPS = 2\n", "  parameter int STEPS = 2,\n  parameter int STUCK_STEP = -1\n"),
            ("tess_divider_step #(.DIGITS(DIGITS + i)) u_step (",
             "tess_divider_step_mutant #(.DIGITS(DIGITS + i), .STUCK(i == STUCK_STEP)) u_step ("),
        ],
        "rtl/tess_tile.sv": [
            ("tess_divider #(.DIGITS(14), .STEPS(2)) u_divider (",
             "tess_divider_mutant #(.DIGITS(14), .STEPS(2), .STUCK_STEP(c == 1 ? 1 : -1)) u_divider ("),
        ],
    }


# Each mutation lists exact lines of RTL files and their mutated forms. Every file that it names is copied with
# its module renamed to NAME_mutant, and the tile's copy is edited to instantiate the mutated copies.
# top14 is mutant 14 of signoff's draw for the top: bit 6 of outer_gap_next inverted where the strip's
# outer triangles pick it for vertex 0 (odd positions, which are the closing ones).
# vertex1 inverts the same bit where vertex 1 picks it, which lane 8 reaches at factor 64.
# top24 is mutant 24: bit 53 of the prefix sums (bit 1 of the start of ring 5) stuck at 0 where the ring search
# compares it with the triangle, not where it selects the ring start.
# top25 is mutant 25: bit 1 of the digit estimate stuck at 0 in step 16 (the last) of coordinate 1's divider.
# estimate1 holds the same bit at 1 instead, which lane 6 reaches.
# top31 is mutant 31: bit 0 of vertex 2's divisor inverted at the output of stage 12, where only the exact test of
# coordinates 4 and 5 reads it. divisor5 inverts bit 5 there instead, which lane 0 reaches.
MUTATIONS = {
    "top14": {
        "rtl/tess_vertex.sv": [
            ("vertex_gap[0] = odd ? outer_gap_next : outer_gap;",
             "vertex_gap[0] = odd ? {~outer_gap_next[6], outer_gap_next[5:0]} : outer_gap;"),
        ],
        "rtl/tess_tile.sv": [("tess_vertex u_vertex (", "tess_vertex_mutant u_vertex (")],
    },
    "vertex1": {
        "rtl/tess_vertex.sv": [
            ("vertex_gap[1] = closing ? 7'd0 : outer_gap_next;",
             "vertex_gap[1] = closing ? 7'd0 : {~outer_gap_next[6], outer_gap_next[5:0]};"),
        ],
        "rtl/tess_tile.sv": [("tess_vertex u_vertex (", "tess_vertex_mutant u_vertex (")],
    },
    "top24": {
        "rtl/tess_ring_search.sv": [
            ("reached[j] = prefix[13 * j - 1 -: 13] <= triangle;",
             "reached[j] = (j == 5 ? {prefix[64:54], 1'b0, prefix[52]} : prefix[13 * j - 1 -: 13]) <= triangle;"),
        ],
        "rtl/tess_tile.sv": [("tess_ring_search u_ring_search (", "tess_ring_search_mutant u_ring_search (")],
    },
    "top25": divider_mutation("(sum[8:5] + carry[8:5]) & {2'b11, ~STUCK, 1'b1}"),
    "estimate1": divider_mutation("(sum[8:5] + carry[8:5]) | {2'b00, STUCK, 1'b0}"),
    "top31": {
        "rtl/tess_tile.sv": [
            ("      .divisor(s12_divisor[c / 2]),\n",
             "      .divisor(c / 2 == 2 ? {s12_divisor[2][5:1], ~s12_divisor[2][0]} : s12_divisor[c / 2]),\n"),
        ],
    },
    "divisor5": {
        "rtl/tess_tile.sv": [
            ("      .divisor(s12_divisor[c / 2]),\n",
             "      .divisor(c / 2 == 2 ? {~s12_divisor[2][5], s12_divisor[2][4:0]} : s12_divisor[c / 2]),\n"),
        ],
    },
}

SUMMARY = re.compile(r"^search: (\d+) triangles issued, (\d+) records compared, (\d+) model errors, (\d+) cycles differ$")


def say(message):
    print(message, flush=True)


def stop(message):
    say(f"ERROR: {message}")
    say("SEARCH FAIL (could not run)")
    sys.exit(2)


def total(n):
    return (3 * n * n) // 2


def replace_once(text, old, new, name):
    count = text.count(old)
    if count != 1:
        stop(f"{name}: '{old}' occurs {count} times, expected once")
    return text.replace(old, new)


# copy the tile and the modules that the mutation edits under new names, with the mutation in the copies
def write_mutant(mutation, work):
    header = f"// Copy with mutation {mutation}, written by scripts/mutant_reach.py\n"
    copies = []
    for name, edits in MUTATIONS[mutation].items():
        module = Path(name).stem
        text = (ROOT / name).read_text()
        text = replace_once(text, f"module {module} ", f"module {module}_mutant ", name)
        for old, new in edits:
            text = replace_once(text, old, new, name)
            say(f"mutant: {name}: {' '.join(old.split())} -> {' '.join(new.split())}")
        copy = work / f"{module}_mutant.sv"
        copy.write_text(header + text)
        copies.append(copy)
    return copies


def build(sources, work, jobs):
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style",
               "--top-module", "mutant_reach_tb", "--Mdir", str(work / "obj"), "-o", "search"]
    command += [str(source) for source in sources]
    say(f"build: verilator -j {jobs}, log in {work / 'build.log'}")
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"verilator failed with status {result.returncode}, see {work / 'build.log'}")
    return work / "obj/search"


def expected_triangles(lane):
    if lane == LANES:
        return sum(total(n) for n in range(1, MAX_FACTOR + 1))
    return sum(len(range(lane, total(n), LANES)) for n in range(1, MAX_FACTOR + 1))


def main():
    parser = argparse.ArgumentParser(description="Run every legal triangle of a lane through the tile and its mutant")
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), default="top14")
    parser.add_argument("--lane", type=int, default=8, help="tile lane, or 16 for every triangle")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    if not 0 <= arguments.lane <= LANES:
        stop(f"lane {arguments.lane} is outside 0 to {LANES}")

    # build the original and the mutated tile side by side
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = json.loads(DESIGN.read_text())["files"]
    sources = [ROOT / name for name in files] + write_mutant(arguments.mutation, work) + [ROOT / name for name in BENCH]
    for source in sources:
        if not source.is_file():
            stop(f"no {source}")
    binary = build(sources, work, arguments.jobs)

    # run the sweep, echoing its progress
    say(f"run: {binary.name} +lane={arguments.lane}, log in {work / 'search.log'}")
    lines = []
    try:
        with open(work / "search.log", "w") as log:
            process = subprocess.Popen([str(binary), f"+lane={arguments.lane}"], cwd=ROOT, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("search:", "REACHED", "ERROR", "SEARCH")):
                    say(line.rstrip("\n"))
            status = process.wait(timeout=SECONDS)
    except subprocess.TimeoutExpired:
        process.kill()
        stop(f"the search ran over {SECONDS} s")
    if status != 0:
        stop(f"the search ended with status {status}, see {work / 'search.log'}")

    # judge the summary against the count of legal triangles
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    verdicts = [line for line in lines if line.startswith("SEARCH ")]
    if len(summaries) != 1 or len(verdicts) != 1:
        stop("the search printed no single summary and verdict")
    issued, compared, model_errors, differ = (int(value) for value in summaries[0].groups())
    expected = expected_triangles(arguments.lane)
    if issued != expected or compared != expected:
        stop(f"{issued} triangles issued and {compared} compared, {expected} expected")
    if model_errors != 0 or verdicts[0] == "SEARCH ERROR":
        stop(f"{model_errors} records of the original tile differ from the model")

    lanes = "every lane" if arguments.lane == LANES else f"lane {arguments.lane}"
    if differ != 0:
        say(f"SEARCH FAIL: mutant {arguments.mutation} is reached on {lanes} ({differ} cycles differ)")
        return 1
    if verdicts[0] != "SEARCH UNREACHED":
        stop(f"verdict '{verdicts[0]}' does not match the summary")
    say(f"SEARCH PASS: no legal triangle of {lanes} reaches mutant {arguments.mutation} "
        f"({expected} triangles, factors 1 to {MAX_FACTOR})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
