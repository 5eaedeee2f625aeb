#!/usr/bin/env python3
"""Run reference-model cases through the top-level testbench and judge them against KNOWN_MISSES."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(ROOT, "tests", "cases")
COMPARE = os.path.join(ROOT, "ref", "compare.py")

sys.path.insert(0, os.path.join(ROOT, "ref"))
from iwarpref.compare import compare_case  # noqa: E402

LATENCY_NS = 20000            # limit from the last segment byte at the pins to the entry
PLANTED_LATENCY_NS = 100
SUMMARY = ("limit_ns", "entries", "exceeded", "unpaired", "missing")


def read_known(path):
    """KNOWN_MISSES lines: case name, then its reason. # starts a comment. A reason that
    begins with "latency:" lists a case that may miss only its latency limit."""
    known = {}
    if not os.path.exists(path):
        return known
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            name, _, reason = text.partition(" ")
            if not reason.strip():
                raise SystemExit("%s:%d: a known miss needs a reason" % (path, number))
            known[name] = reason.strip()
    return known


def listed(known, name, problems):
    """The failure is the one that KNOWN_MISSES lists for the case."""
    if name not in known:
        return False
    if known[name].startswith("latency:"):
        return all(problem.startswith("latency") for problem in problems)
    return True


def tail(path, count):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()[-count:]
    except OSError:
        return []


def details(case, out):
    """Every difference, memory ones folded into address ranges, for diagnosis."""
    try:
        problems = compare_case(case, out)
    except Exception as error:  # the verdict comes from compare.py; this is a report only
        return ["cannot compare: %s" % error]
    lines = []
    ranges = []
    for problem in problems:
        if problem.startswith("memory "):
            address = int(problem.split()[1].rstrip(":"), 16)
            text = problem.split(":", 1)[1]
            kind = ("not written" if "not written" in text else
                    "written outside the image" if "untouched" in text else "wrong value")
            if ranges and ranges[-1][1] == address and ranges[-1][2] == kind:
                ranges[-1][1] = address + 1
            else:
                ranges.append([address, address + 1, kind])
        else:
            lines.append(problem)
    lines += ["memory %08x-%08x (%d bytes): %s" % (a, b - 1, b - a, kind) for a, b, kind in ranges]
    return lines


def read_latency(path):
    """The testbench's latency.txt as a dict; ValueError when it is missing a line or
    says that nothing was measured."""
    found = {}
    with open(path) as handle:
        for number, text in enumerate(handle.read().splitlines(), 1):
            fields = text.split()
            if not fields:
                continue
            if fields[0] in SUMMARY and len(fields) == 2 and fields[1].isdigit():
                found[fields[0]] = int(fields[1])
            elif fields[:2] == ["worst", "none"] and len(fields) == 2:
                found["worst"] = None
            elif fields[0] == "worst" and len(fields) == 12 and fields[2::2] == \
                    ["conn", "index", "type", "port", "frame"]:
                found["worst"] = (float(fields[1]),) + tuple(int(f) for f in fields[3::2])
            else:
                raise ValueError("%s:%d: cannot parse '%s'" % (path, number, text))
    absent = [name for name in SUMMARY + ("worst",) if name not in found]
    if absent:
        raise ValueError("%s: no %s line" % (path, ", ".join(absent)))
    if (found["worst"] is None) != (found["entries"] == 0):
        raise ValueError("%s: worst line does not match the entry count" % path)
    return found


def latency_problems(out, limit):
    """(problems, report, summary) of a run's latency.txt against the limit it must have
    run with. The summary is None when the file cannot be read."""
    try:
        found = read_latency(os.path.join(out, "latency.txt"))
    except (OSError, ValueError) as error:
        return ["latency: %s" % error], "latency not measured", None
    problems = []
    if found["limit_ns"] != limit:
        problems.append("latency: limit %d ns, expected %d" % (found["limit_ns"], limit))
    for name in ("exceeded", "unpaired", "missing"):
        if found[name]:
            problems.append("latency: %d entries %s" % (found[name], name))
    worst = found["worst"]
    if worst is None:
        report = "latency: no entries"
    else:
        report = "latency %.2f us, conn %d #%d type %d, port %d frame %d, %d entries" \
            % ((worst[0] / 1000.0,) + worst[1:] + (found["entries"],))
    return problems, report, found


# A case passes when the simulation ends by itself, the testbench reports no error and
# ref/compare.py passes its dumps. With --latency its latency.txt must be complete and
# every entry inside the limit.
def run_case(name, args, label=None, extra=(), limit=LATENCY_NS):
    label = label or name
    case = os.path.join(CASES, name)
    out = os.path.join(args.out, label)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    log = os.path.join(out, "sim.log")
    if not os.path.isfile(os.path.join(case, "setup.txt")):
        return label, ["no such case"], 0.0, ""
    command = args.command + ["+case=" + case, "+out=" + out] + args.plusargs + list(extra)
    start = time.time()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return label, ["simulation ran past %d s" % args.timeout], time.time() - start, ""
    seconds = time.time() - start
    problems = []
    if code != 0:
        problems.append("simulator exit %d" % code)
    report, summary = "", None
    if args.latency:
        found, report, summary = latency_problems(out, limit)
        problems += found

    # The testbench counts one error for each late or unpaired entry and one for missing
    # entries, and only errors beyond those are other failures.
    latency_errors = 0
    if summary is not None:
        latency_errors = summary["exceeded"] + summary["unpaired"] + (summary["missing"] > 0)
    result = tail(os.path.join(out, "result.txt"), 1)
    fields = result[0].split() if result else []
    if not result:
        problems.append("no result.txt")
    elif len(fields) != 2 or fields[0] not in ("PASS", "FAIL") or not fields[1].isdigit():
        problems.append("result.txt cannot be parsed: %s" % result[0])
    elif fields[0] == "FAIL" and (latency_errors == 0 or int(fields[1]) > latency_errors):
        errors = [l for l in tail(log, 100000) if "ERROR" in l and "ERROR latency:" not in l]
        problems.append("testbench: " + (errors[0].split("ERROR", 1)[1].strip() if errors else result[0]))
    compared = subprocess.run([sys.executable, COMPARE, case, out], capture_output=True, text=True)
    with open(os.path.join(out, "compare.txt"), "w") as handle:
        handle.write(compared.stdout + compared.stderr)
    if compared.returncode != 0:
        with open(os.path.join(out, "differences.txt"), "w") as handle:
            handle.write("\n".join(details(case, out)) + "\n")
        lines = compared.stdout.strip().splitlines()
        problems.append("compare: " + (lines[-1] if lines else "exit %d" % compared.returncode))
    return label, problems, seconds, report


def planted_latency(name, args):
    """The case run with a limit of 0.1 us and the last line of expect_due.txt lost must
    fail on both, and a latency.txt without its summary must be refused."""
    label = name + "_latency_plant"
    _, failures, _, _ = run_case(name, args, label, ("+latency_ns=%d" % PLANTED_LATENCY_NS,
                                                     "+plant_due"), PLANTED_LATENCY_NS)
    out = os.path.join(args.out, label)
    _, _, found = latency_problems(out, PLANTED_LATENCY_NS)
    if found is None or not failures or not all(p.startswith("latency") for p in failures):
        return False, "; ".join(failures) or "the planted run passed"
    copy = os.path.join(out, "truncated")
    os.makedirs(copy, exist_ok=True)
    with open(os.path.join(out, "latency.txt")) as handle:
        lines = handle.read().splitlines()
    with open(os.path.join(copy, "latency.txt"), "w") as handle:
        handle.write("\n".join(l for l in lines if not l.startswith("worst")) + "\n")
    refused = latency_problems(copy, PLANTED_LATENCY_NS)[2] is None

    # A latency miss in KNOWN_MISSES covers these failures and no other
    entry = {name: "latency: planted"}
    narrow = listed(entry, name, failures) and not listed(entry, name, failures + ["compare: planted"])
    caught = found["exceeded"] > 0 and found["unpaired"] > 0 and refused and narrow
    return caught, "%d over 0.1 us, %d unpaired, truncated file %s, latency listing %s" \
        % (found["exceeded"], found["unpaired"], "refused" if refused else "accepted",
           "narrow" if narrow else "too wide")


def planted(name, args):
    """A copy of the case with one expected byte changed must fail the comparison."""
    case = os.path.join(CASES, name)
    out = os.path.join(args.out, name)
    copy = os.path.join(out, "planted_case")
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    shutil.copytree(case, copy)
    memory = os.path.join(copy, "expect_memory.txt")
    with open(memory) as handle:
        lines = handle.read().splitlines()
    for index, text in enumerate(lines):
        if text and not text.startswith("#"):
            address, data = text.split()
            lines[index] = "%s %02x%s" % (address, int(data[:2], 16) ^ 0x01, data[2:])
            break
    else:
        return False, "no expected byte to corrupt"
    with open(memory, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    compared = subprocess.run([sys.executable, COMPARE, copy, out], capture_output=True, text=True)
    last = compared.stdout.strip().splitlines()[-1:] or [""]
    return compared.returncode == 1, last[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0],
                                     usage="%(prog)s [options] case ... -- simulator command")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--form", required=True)
    parser.add_argument("--out", required=True, help="build/top/<form>")
    parser.add_argument("--known", default=os.path.join(HERE, "KNOWN_MISSES"))
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--timeout", type=int, default=1800, help="wall seconds per case")
    parser.add_argument("--plant", help="case whose dump is compared with a corrupted expectation")
    parser.add_argument("--plusargs", default="", help="extra simulator arguments")
    parser.add_argument("--latency", action="store_true",
                        help="judge each case's completion latency as well")
    parser.add_argument("--plant-latency", help="case run again with a planted latency fault")
    argv = sys.argv[1:]
    if "--" not in argv:
        parser.error("the simulator command follows --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    args.command = argv[split + 1:]
    if not args.command:
        parser.error("no simulator command after --")
    args.plusargs = args.plusargs.split()
    args.out = os.path.abspath(args.out)
    known = read_known(args.known)

    start = time.time()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        plant = pool.submit(planted_latency, args.plant_latency, args) if args.plant_latency else None
        for name, problems, seconds, report in pool.map(lambda n: run_case(n, args), args.cases):
            results[name] = (not problems, listed(known, name, problems))
            state = "PASS" if not problems else ("MISS" if results[name][1] else "FAIL")
            print("%-5s %-34s %5.0f s  %s" % (state, name, seconds, "; ".join(filter(None, [report] + problems))),
                  flush=True)
        planted_result = plant.result() if plant else None

    # Exactly the listed misses may fail, and a latency miss only on its latency
    status = 0
    unexpected = [n for n in args.cases if not results[n][0] and not results[n][1]]
    fixed = [n for n in args.cases if results[n][0] and n in known]
    misses = [n for n in args.cases if not results[n][0] and results[n][1]]
    for name in fixed:
        print("listed in KNOWN_MISSES but passed: %s" % name)
    if unexpected or fixed:
        status = 1

    if args.plant:
        if args.plant not in results:
            print("planted check: case %s was not run" % args.plant)
            status = 1
        else:
            caught, line = planted(args.plant, args)
            print("planted expected byte in %s: %s (%s)" % (args.plant, "caught" if caught else "NOT CAUGHT", line))
            if not caught:
                status = 1

    if args.plant_latency:
        caught, line = planted_result
        print("planted latency faults in %s: %s (%s)" % (args.plant_latency,
                                                         "caught" if caught else "NOT CAUGHT", line))
        if not caught:
            status = 1

    passed = sum(1 for ok, _ in results.values() if ok)
    print("top %s: %d passed, %d failed, %d known misses (%s) in %.0f s"
          % (args.form, passed, len(unexpected), len(misses), " ".join(misses) or "none",
             time.time() - start))
    return status


if __name__ == "__main__":
    sys.exit(main())
