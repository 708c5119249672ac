#!/usr/bin/env python3
"""Prove or refute a bound on the grants a port sees go to other ports while
it waits for an upload bank (specification, Bank hand-over).

The script copies tse_hub_upload.sv for the formal tools. The module's
concurrent assertions are taken out, because the formal front end reads none,
and checks/upload_wait_bound.sv adds the environment and the bound. The
request counts are cut from nine bits to two, which is exact under the
harness's environment of at most one request pending a port. Where a proof
is expected, the harness also asserts the specification's count of the
grants still possible and the arbiter's invariants it rests on, and sby runs
ABC's property-directed reachability, which ends in a proof for every
reachable state or in a counterexample. Where a
counterexample is expected, it runs ABC's bounded model check to a depth in
cycles, which finds the shortest one. Anything else, a time-out or a bounded
check that finds none included, is an error.
"""

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
HARNESS = HERE / "upload_wait_bound.sv"
REQUEST_LINE = "localparam int REQUEST_BITS = 9;"
ASSERTION = re.compile(r"\n[ \t]*\w+: assert property \(.*?\);\n", re.S)


def fail(message, code=2):
    print(f"wait bound: ERROR {message}")
    sys.exit(code)


def formal_copy(rtl):
    text = (rtl / "tse_hub_upload.sv").read_text()
    if text.count(REQUEST_LINE) != 1:
        fail(f"{rtl}/tse_hub_upload.sv does not declare '{REQUEST_LINE}' once")
    text = text.replace(REQUEST_LINE, "localparam int REQUEST_BITS = 2;")
    text, removed = ASSERTION.subn("\n", text)
    if removed == 0 or "assert property" in text:
        fail(f"{rtl}/tse_hub_upload.sv: {removed} assertions taken out, "
             f"{text.count('assert property')} left that the front end cannot read")
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"{rtl}/tse_hub_upload.sv has no endmodule")
    return text[:end] + HARNESS.read_text() + text[end:], removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--rtl", required=True, type=pathlib.Path,
                        help="folder with tse_pkg.sv and tse_hub_upload.sv")
    parser.add_argument("--bound", required=True, type=int)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--expect", required=True, choices=["proof", "counterexample"])
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--depth", type=int, default=200, help="cycles searched for a counterexample")
    args = parser.parse_args()

    for name in ("tse_pkg.sv", "tse_hub_upload.sv"):
        if not (args.rtl / name).is_file():
            fail(f"no {args.rtl / name}")
    if not HARNESS.is_file():
        fail(f"no {HARNESS}")
    if shutil.which("sby") is None:
        fail("sby is not on PATH")

    text, removed = formal_copy(args.rtl)
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    shutil.copy(args.rtl / "tse_pkg.sv", args.out / "tse_pkg.sv")
    (args.out / "upload_formal.sv").write_text(text)
    defines = f"-DBOUND={args.bound}" + (" -DPROOF" if args.expect == "proof" else "")
    if args.expect == "proof":
        options, engine = "mode prove", "abc pdr"
    else:
        options, engine = f"mode bmc\ndepth {args.depth}", "abc bmc3"
    (args.out / "wait_bound.sby").write_text(f"""[options]
{options}
aigsmt none

[engines]
{engine}

[script]
read_slang {defines} --top tse_hub_upload tse_pkg.sv upload_formal.sv
prep -top tse_hub_upload

[files]
tse_pkg.sv
upload_formal.sv
""")
    print(f"wait bound: {args.rtl}/tse_hub_upload.sv with {removed} concurrent assertions taken out, "
          f"bound {args.bound}, expecting a {args.expect}")
    log = args.out / "sby.log"
    with open(log, "w") as handle:
        run = subprocess.Popen(["sby", "-f", "wait_bound.sby"], cwd=args.out, stdout=handle,
                               stderr=subprocess.STDOUT, start_new_session=True)
        try:
            run.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            run.wait()
            fail(f"no answer in {args.timeout} s, log {log}")
    lines = log.read_text().splitlines()
    done = [line for line in lines if "DONE (" in line]
    if not done:
        fail(f"sby did not finish, log {log}")
    if "DONE (PASS" in done[-1] and args.expect == "proof":
        result = "proof"
        print(f"wait bound: proof, no port that waits for a bank sees more than {args.bound} grants to other ports")
    elif "DONE (PASS" in done[-1]:
        fail(f"no counterexample within {args.depth} cycles, which decides nothing, log {log}")
    elif "DONE (FAIL" in done[-1]:
        result = "counterexample"
        frames = [line for line in lines if "was asserted in frame" in line]
        where = re.search(r"frame (\d+)", frames[-1]).group(1) if frames else "unknown"
        print(f"wait bound: counterexample in frame {where}, a port waited through more than {args.bound} grants "
              f"to other ports")
    else:
        fail(f"sby ended with '{done[-1].strip()}', log {log}")
    if result != args.expect:
        print(f"wait bound: FAIL, a {result} where a {args.expect} was expected")
        return 1
    print(f"wait bound: PASS, a {result} as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
