#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--program", required=True)
parser.add_argument("--design", default="designs/pcs_port.json")
parser.add_argument("--seeds", type=int, nargs="+", required=True)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--period", default="1.0")
parser.add_argument("--time-limit", type=int, default=600)
parser.add_argument("--out", default="build/regress")
arguments = parser.parse_args()


def run_name(plusargs):
    return " ".join(word for word in plusargs.split() if not word.startswith("+seed="))


def log_path(name, seed):
    folder = re.sub(r"[^A-Za-z0-9_]+", "_", name.lstrip("+")).strip("_")
    return os.path.join(arguments.out, folder, f"seed{seed}.log")


def simulate(name, seed):
    path = log_path(name, seed)
    command = [arguments.program, "+verilator+seed+1"] + name.split() + [f"+seed={seed}", f"+period_ns={arguments.period}"]
    with open(path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.time_limit).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            status = f"not started: {error}"
    with open(path + ".exit", "w") as handle:
        handle.write(f"{status}\n")
    return name, seed, status


# RUN LIST
try:
    plusargs = json.load(open(arguments.design))["bench"]["plusargs"]
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL regress: no bench run list in {arguments.design}: {error}")
    sys.exit(1)
names = [run_name(entry) for entry in plusargs]
if not os.access(arguments.program, os.X_OK):
    print(f"FAIL regress: no bench program {arguments.program}")
    sys.exit(1)

# SIMULATIONS
# Old logs are removed first, so a simulation that does not run leaves no log behind.
for name in names:
    folder = os.path.dirname(log_path(name, 0))
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))
print(f"regress: {len(names)} runs on {len(arguments.seeds)} seeds, {arguments.jobs} at a time")
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    work = [pool.submit(simulate, name, seed) for name in names for seed in arguments.seeds]
    for done in concurrent.futures.as_completed(work):
        name, seed, status = done.result()
        if status != 0:
            print(f"regress: {name} seed {seed} ended with {status}")
