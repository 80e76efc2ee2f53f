#!/usr/bin/env python3
"""Build variants of the RTL whose SRAM clock gates stop an edge that a macro needs, run every bench run on each,
once with the wrappers' assertions and once without them, and fail unless each variant fails through the wrapper
assertion and, without it, through the open-access check of the SRAM models."""

import argparse
import re
import shlex
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "gating"))

from compare import read_bench, simulate, verdict_on_error
from copies import edit_port_enable, one_table

WRAPPERS = ("dba_sram_256x32.sv", "dba_sram_512x32.sv")

ASSERTION = re.compile(r"^[ \t]*a_port[01]_closed\s*:\s*assert\s+property\b.*?\belse\s+\$error\(.*?\);[ \t]*\n",
                       re.M | re.S)

# messages of the wrapper assertions and of the SRAM models
ASSERTED = re.compile(r"(\S*?)(?:\.a_port[01]_closed)?: port ([01]) was selected at a passed edge and its next edge "
                      r"is stopped")
OPEN_ACCESS = re.compile(r"(\S+)\.u_ram: port ([01]) (writes|reads) row (\d+) at ([\d.]+ ns) while (?:a write of )?"
                         r"port [01] holds it open since ([\d.]+ ns)")
RUN_NAME = re.compile(r"^run (\w+) seed ", re.M)


def strip_assertions(folder):
    for name in WRAPPERS:
        path = folder / name
        text, count = ASSERTION.subn("", path.read_text())
        if count != 2:
            raise SystemExit(f"{name} does not hold the two port assertions")
        path.write_text(text)


def without_reset_term(folder):
    for name in WRAPPERS:
        path = folder / name
        text = path.read_text()
        for port in (0, 1):
            text = edit_port_enable(text, port, "!rst_n")
        path.write_text(text)


def unclosed(instance, port):
    """The gate of one port of one table passes only the selected edges."""
    return one_table(instance, lambda text: edit_port_enable(text, port, f"selected{port}_d"))


def write_variant(rtl, folder, edits):
    folder.mkdir(parents=True)
    for source in rtl:
        shutil.copy(source, folder)
    before = {path.name for path in folder.iterdir()}
    for edit in edits:
        edit(folder)
    added = sorted(path for path in folder.iterdir() if path.name not in before)
    return [folder / source.name for source in rtl] + added


def judge(name, status, seconds, log):
    text = log.read_text(errors="replace")
    started = RUN_NAME.search(text)
    bench_pass = "BENCH FAIL" not in text and bool(re.search(r"^BENCH PASS$", text, re.M))
    asserted = [(match.start(), match.group(1).rsplit(".", 1)[-1], int(match.group(2)))
                for match in ASSERTED.finditer(text)]
    opened = [(match.start(), match.group(1).rsplit(".", 1)[-1], int(match.group(2)), match.group(3),
               int(match.group(4)), match.group(5)) for match in OPEN_ACCESS.finditer(text)]
    first = min([entry[0] for entry in asserted + opened], default=None)
    return {
        "name": name,
        "status": status,
        "seconds": seconds,
        "log": log,
        "started": bool(started and started.group(1) == name),
        "passed": status == 0 and bench_pass,
        "asserted": asserted,
        "opened": opened,
        "first_asserted": bool(asserted) and first == asserted[0][0],
    }


def run_case(case, rtl, models, bench_files, runs, command, work, jobs, timeout, wrapper=None):
    folder = work / case["name"]
    shutil.rmtree(folder, ignore_errors=True)
    sources = write_variant(rtl, folder / "rtl", case["edits"])
    listing = folder / "sources.f"
    listing.write_text("".join(f"{path}\n" for path in models + sources + bench_files))
    entries = [(name, plusargs, command, listing) for name, plusargs in runs]

    # the wrapper's own reset bench, on the variant's wrapper and the bench's macro model
    if wrapper:
        wrapper_command, wrapper_bench = wrapper
        wrapper_sources = [folder / "rtl" / name for name in ("dba_clock_gate.sv", "dba_sram_256x32.sv")]
        macro = [path for path in bench_files if path.name == "sky130_sram_1kbyte_1rw1r_32x256_8.v"]
        if not macro or not all(path.is_file() for path in wrapper_sources):
            raise SystemExit("the wrapper bench needs dba_clock_gate.sv, dba_sram_256x32.sv and the 1 kbyte model")
        wrapper_listing = folder / "wrapper.f"
        wrapper_listing.write_text("".join(f"{path}\n" for path in models + wrapper_sources + macro
                                           + [wrapper_bench]))
        entries.append(("wrapper_reset", [], wrapper_command, wrapper_listing))

    def one(entry):
        name, plusargs, simulator, files = entry
        log = folder / f"{name}.log"
        status, seconds = simulate(shlex.split(simulator) + [str(files)] + plusargs, log, folder, timeout)
        return judge(name, status, seconds, log)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(one, entries))
    return results, time.monotonic() - start


def verdict(case, results):
    """Return the faults of a case against what it expects."""
    faults = [f"{result['name']}: the bench did not start this run" for result in results if not result["started"]]
    asserted = {(entry[1], entry[2]) for result in results for entry in result["asserted"]}
    opened = {(entry[1], entry[2]) for result in results for entry in result["opened"]}
    gates = case.get("gates")

    if case["expect"] == "survey":
        quiet = [result["name"] for result in results if not result["passed"] and not result["opened"]]
        if asserted:
            faults.append("a wrapper assertion fired, though the assertions were taken out")
        if quiet:
            faults.append("runs failed without the open-access message: " + " ".join(quiet))
        return faults

    if case["expect"] == "pass":
        faults += [f"{result['name']}: fails" for result in results if not result["passed"]]
        if asserted or opened:
            faults.append("a wrapper assertion or the open-access check fired")
        return faults

    failed = [result for result in results if not result["passed"]]
    if not failed:
        faults.append("every run passes")
    if case["expect"] == "assertion":
        if not asserted:
            faults.append("no wrapper assertion fired")
        if not any(result["first_asserted"] for result in failed):
            faults.append("no run failed first through a wrapper assertion")
        if gates and not asserted <= gates:
            faults.append("an assertion fired on another gate: " + ", ".join(f"{name} port {port}"
                                                                            for name, port in sorted(asserted - gates)))
    else:
        if asserted:
            faults.append("a wrapper assertion fired, though the assertions were taken out")
        if not opened:
            faults.append("the open-access check did not fire")
    quiet = [result["name"] for result in failed if not (result["asserted"] or result["opened"])]
    if quiet:
        faults.append("runs failed without the expected message: " + " ".join(quiet))
    return faults


def report(case, results, seconds, faults):
    failed = [result for result in results if not result["passed"]]
    print(f"{case['title']}: {len(failed)} of {len(results)} runs fail, {seconds:.0f} s")
    for result in results:
        words = []
        if result["asserted"]:
            first = result["asserted"][0]
            words.append(f"{len(result['asserted'])} assertion failures, first {first[1]} port {first[2]}")
        if result["opened"]:
            first = result["opened"][0]
            words.append(f"{len(result['opened'])} open accesses, first {first[1]} port {first[2]} {first[3]} "
                         f"row {first[4]} at {first[5]}")
        if not result["passed"] or words:
            status = "no exit status" if result["status"] is None else f"exit {result['status']}"
            print(f"  {result['name']}: {status}; " + ("; ".join(words) if words else "no message")
                  + f" ({result['seconds']:.0f} s)")
    for fault in faults:
        print(f"  FAIL {fault}")
    print(f"  {'ok' if not faults else 'BAD'} {case['title']}")


def tables(rtl):
    core = next((path for path in rtl if path.name == "dba_core.sv"), None)
    if core is None:
        raise SystemExit("no dba_core.sv among the RTL files")
    names = re.findall(r"^[ \t]*dba_sram_\w+\s+(u_\w+)\s*\(", core.read_text(), re.M)
    if not names:
        raise SystemExit("dba_core.sv instantiates no table wrapper")
    return names


def main_cases(instance, port):
    return [
        {"name": "rtl", "title": "RTL as it is", "edits": [], "expect": "pass"},
        {"name": "unclosed", "title": f"{instance} port {port} without its closing term",
         "edits": [unclosed(instance, port)], "expect": "assertion", "gates": {(instance, port)}},
        {"name": "unclosed-stripped", "title": f"{instance} port {port} without its closing term, no assertions",
         "edits": [strip_assertions, unclosed(instance, port)], "expect": "open access"},
        {"name": "no-reset", "title": "every SRAM gate without its reset term",
         "edits": [without_reset_term], "expect": "assertion"},
        {"name": "no-reset-stripped", "title": "every SRAM gate without its reset term, no assertions",
         "edits": [strip_assertions, without_reset_term], "expect": "open access"},
    ]


def survey_cases(names):
    cases = []
    for instance in names:
        for port in (0, 1):
            cases.append({"name": f"{instance}-{port}", "title": f"{instance} port {port} without its closing term",
                          "edits": [unclosed(instance, port)], "expect": "assertion", "gates": {(instance, port)}})
            cases.append({"name": f"{instance}-{port}-stripped",
                          "title": f"{instance} port {port} without its closing term, no assertions",
                          "edits": [strip_assertions, unclosed(instance, port)], "expect": "survey"})
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL files in compile order, separated by spaces")
    parser.add_argument("--models", required=True, help="cell models, separated by spaces")
    parser.add_argument("--design", required=True, help="design.json, for the bench files and runs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with the bench top, to which a file list and plusargs are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--unclosed", default="u_usage_even.1", metavar="INSTANCE.PORT",
                        help="table and port whose gate loses its closing term")
    parser.add_argument("--survey", action="store_true",
                        help="every port in turn without its closing term, where the open-access check is only read")
    parser.add_argument("--wrapper-bench", help="bench of one table wrapper with a reset during an open read")
    parser.add_argument("--wrapper-simulate",
                        help="simulator command with the wrapper bench's top, to which a file list is appended")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at a time")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    rtl = [Path(source).resolve() for source in args.rtl.split()]
    models = [Path(model).resolve() for model in args.models.split()]
    bench_files, runs = read_bench(args.design)
    missing = [str(path) for path in rtl + models + bench_files if not path.is_file()]
    if missing:
        raise SystemExit("missing source: " + " ".join(missing))

    if args.survey:
        cases = survey_cases(tables(rtl))
    else:
        instance, _, port = args.unclosed.partition(".")
        if port not in ("0", "1") or instance not in tables(rtl):
            parser.error("--unclosed takes a table instance of dba_core and a port, such as u_usage_even.1")
        cases = main_cases(instance, int(port))

    wrapper = None
    if args.wrapper_bench:
        if not args.wrapper_simulate:
            parser.error("--wrapper-bench needs --wrapper-simulate")
        bench = Path(args.wrapper_bench).resolve()
        if not bench.is_file():
            raise SystemExit(f"missing source: {bench}")
        wrapper = (args.wrapper_simulate, bench)

    start = time.monotonic()
    bad = 0
    for case in cases:
        results, seconds = run_case(case, rtl, models, bench_files, runs, args.simulate, work, args.jobs,
                                    args.timeout, None if args.survey else wrapper)
        faults = verdict(case, results)
        report(case, results, seconds, faults)
        bad += bool(faults)

    extra = " and the wrapper bench" if wrapper and not args.survey else ""
    print(f"{len(cases)} cases of {len(runs)} bench runs{extra} in {time.monotonic() - start:.0f} s")
    print(f"{len(cases) - bad} passed, {bad} failed")
    print("gate variants: " + ("PASS" if not bad else "FAIL"))
    return 0 if not bad else 1


if __name__ == "__main__":
    sys.exit(verdict_on_error(main, "gate variants"))
