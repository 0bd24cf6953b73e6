#!/usr/bin/env python3
"""Check that a bench run fails only on cells that flip more than once."""

import argparse
import re
import sys
from pathlib import Path

BEATS = 256
SENSE_PLANES = range(3, 10)

HEADER = re.compile(r"^test (\S+), case (\S+), seed")
MISMATCH = re.compile(r"^BENCH FAIL .* decoder beat (\d+) of job (\d+) \(die \d+\): (\d+) lanes differ, "
                      r"first lane (\d+) \{rel,hard\} (\d+), expected (\d+)$")
COUNT = re.compile(r"^BENCH FAIL (stopped after|with) \d+ failures$")


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def replay(model, folder, num_bins, jobs_wanted):
    """RAM contents after each job, as the model leaves them before its output pass."""
    engine = model.AmlaRre(num_bins)
    for die, word in enumerate(read_hex(folder / "preload.hex")):
        if word:
            engine.write_reference(die, word)
    beats = [model.Beat(data=bits(line, 127, 0), parity=bits(line, 131, 128), die=bits(line, 141, 136),
                        plane=bits(line, 147, 144), last=bits(line, 148, 148), gap=bits(line, 159, 152))
             for line in read_hex(folder / "beats.hex")]
    planes = []
    start = 0
    for job in read_hex(folder / "jobs.hex")[:jobs_wanted]:
        engine.write_register(0x01, bits(job, 63, 40))
        engine.write_register(0x02, bits(job, 39, 24))
        engine.write_register(0x03, bits(job, 23, 16))
        engine.write_register(0x04, bits(job, 9, 8))
        length = bits(job, 95, 80)
        engine.run_job(beats[start:start + length])
        start += length
        planes.append([list(engine.planes[plane]) for plane in SENSE_PLANES])
    return planes


def multi_flip_lanes(senses):
    """Mask of the lanes whose seven sense bits flip more than once."""
    once = 0
    twice = 0
    for low, high in zip(senses, senses[1:]):
        flips = low ^ high
        twice |= once & flips
        once |= flips
    return twice


def judge(log, cases, model, num_bins):
    lines = log.read_text(errors="replace").splitlines()
    header = next((HEADER.match(line) for line in lines if HEADER.match(line)), None)
    if header is None:
        return [f"{log}: no test line, the bench did not start"], None
    case = header.group(2)
    folder = cases / case
    problems = []
    mismatches = []
    for line in lines:
        found = MISMATCH.match(line)
        if found:
            mismatches.append(tuple(int(field) for field in found.groups()))
        elif line.startswith("BENCH FAIL") and not COUNT.match(line):
            problems.append(f"{case}: a failure other than a decoder mismatch: {line}")
        elif "%Error" in line or line.startswith("BENCH PASS"):
            problems.append(f"{case}: {line}")
    if not mismatches:
        problems.append(f"{case}: no decoder mismatch in {log}")
        return problems, None

    planes = replay(model, folder, num_bins, max(job for _, job, *_ in mismatches) + 1)
    decoder = read_hex(folder / "decoder.hex")
    lanes_total = 0
    for beat, job, lanes, first, got, expected in mismatches:
        where = f"{case}: job {job} beat {beat}"
        multi = multi_flip_lanes([plane[beat] for plane in planes[job]])
        lowest = (multi & -multi).bit_length() - 1
        if lanes != multi.bit_count():
            problems.append(f"{where}: {lanes} lanes differ, {multi.bit_count()} cells flip more than once")
        if first != lowest:
            problems.append(f"{where}: first lane {first} differs, first multi-flip lane is {lowest}")
        if bits(decoder[BEATS * job + beat], 3 * first + 2, 3 * first) != expected:
            problems.append(f"{where}: the bench expected {expected}, decoder.hex holds another value")
        if expected >> 1 != 0 or got != expected | 2:
            problems.append(f"{where}: lane {first} gave {{rel,hard}} {got} for {expected}, not rel 1 for rel 0")
        lanes_total += lanes
    jobs = sorted({job for _, job, *_ in mismatches})
    summary = (f"{case}: {len(mismatches)} decoder beats mismatch (job{'s' * (len(jobs) > 1)} {', '.join(map(str, jobs))}), "
               f"{lanes_total} lanes, each beat's count and first lane are those of its multi-flip cells, "
               f"rel 1 for rel 0 with the hard bit kept")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--cases", type=Path, default=Path("tests/cases"))
    parser.add_argument("--model", type=Path, default=Path("model"))
    parser.add_argument("--target", default="eco1-bench-demo", help="name in the verdict line")
    parser.add_argument("--design", default="the patched RTL", help="what the bench ran on")
    args = parser.parse_args()

    sys.path.insert(0, str(args.model.resolve()))
    import amla_rre

    num_bins = int((args.cases / "num_bins.txt").read_text())
    failed = False
    for log in args.logs:
        problems, summary = judge(log, args.cases, amla_rre, num_bins)
        for problem in problems:
            print(problem)
        if problems:
            failed = True
        else:
            print(summary)
    if failed:
        print(f"{args.target}: FAIL the bench did not fail on multi-flip cells alone")
        return 1
    print(f"{args.target}: PASS the frozen bench fails on {args.design}, at multi-flip cells (nf > 1) only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
