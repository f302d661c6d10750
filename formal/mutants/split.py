import concurrent.futures
import copy
import os
import subprocess
import time

import miter
from miter import EQUAL, Group, include_file, prepare, run, task_status, wrapper


# a family is a group whose asserts are split into parts, one task each. A part
# alone decides in seconds where the whole family stalls the solver, since the
# solver may then pick whichever part is easiest to break. A family that names
# itself among its needs takes its other parts one cycle late, and otherwise
# drops them.
class Family:
    def __init__(self, name, parts, engine=None, depth=None, needs=None):
        self.name = name
        self.parts = [Group(f"{name}_{index}", text, engine, depth, needs) for index, text in enumerate(parts)]
        self.engine = engine
        self.depth = depth
        self.needs = needs


def units(mutant):
    order = list(mutant.groups) + [Group(EQUAL, "", mutant.engine, mutant.depth, mutant.needs)]
    names = [unit.name for unit in order]
    for unit in order:
        if isinstance(unit, Family):
            clash = [name for name in names if name != unit.name and name.startswith(unit.name + "_")]
            if clash:
                raise SystemExit(f"the files of family {unit.name} would match those of {clash}")
    return order


def selection(unit, own=None):
    if isinstance(unit, Family):
        chosen = f"t:$check a:src=checks_{unit.name}_*.vh:* %i"
        if own is not None:
            chosen += f" a:src={include_file(own.name)}:* %d"
        return chosen
    return f"t:$check a:src={include_file(unit.name)}:* %i"


# one task per group or part. A task takes the groups before it as assumptions
# in the same cycle and the groups after it one cycle late, as in a split miter
# proof, and drops the other parts of its own family.
def plan(mutant, arguments):
    order = units(mutant)
    tasks = []
    for index, unit in enumerate(order):
        for target in unit.parts if isinstance(unit, Family) else [unit]:
            edits = [f"select -assert-min 1 t:$check a:src={include_file(target.name)}:* %i"]
            if target is not unit and unit.name in (unit.needs or []):
                edits.append(f"chformal -assert -delay 1 {selection(unit, target)}")
                edits.append(f"chformal -assert -assert2assume {selection(unit, target)}")
            elif target is not unit:
                edits.append(f"chformal -assert -remove {selection(unit, target)}")
            for other_index, other in enumerate(order):
                if other is unit:
                    continue
                chosen = selection(other)
                edits.append(f"select -assert-min 1 {chosen}")
                if other.name == EQUAL or unit.needs is not None and other.name not in unit.needs:
                    edits.append(f"chformal -assert -remove {chosen}")
                elif other_index < index:
                    edits.append(f"chformal -assert -assert2assume {chosen}")
                else:
                    edits.append(f"chformal -assert -delay 1 {chosen}")
                    edits.append(f"chformal -assert -assert2assume {chosen}")
            mode = "bmc" if arguments.bmc else "prove"
            depth = arguments.bmc or target.depth or mutant.depth
            engine = arguments.engine or target.engine or mutant.engine
            tasks.append((target.name, sby_file(mode, depth, mutant.timeout, engine, edits), depth))
    return tasks


def sby_file(mode, depth, timeout, engine, edits):
    script = "\n".join(edits)
    return f"""[options]
mode {mode}
depth {depth}
timeout {timeout}
assume_early off

[engines]
{engine}

[script]
read_rtlil flat.il
{script}
opt_clean

[files]
flat.il
"""


# the miter is flattened and optimized once with every assert in place, and
# each task only edits the asserts of the flat design. Reading the copies and
# selecting each group's file anew in every task took over a minute a task.
FLATTEN = """read_rtlil gold.il
read_rtlil gate.il
read_verilog -sv -formal miter.v
hierarchy -top miter
proc
prep -flatten -top miter
# the mutated copy's flops hold what the original's compute from the same state,
# and merging them is the equal start that the wrapper assumes
opt_merge
opt -keepdc
write_rtlil flat.il
"""


def prove(mutant, arguments):
    prepared = prepare(mutant, arguments)
    if prepared is None:
        return False
    design, work, start, gold, gate = prepared

    # the wrapper writes one include file for each part
    flat = copy.copy(mutant)
    flat.groups = [part for unit in mutant.groups for part in (unit.parts if isinstance(unit, Family) else [unit])]
    text, asserted, own, includes = wrapper(design, flat, gold, gate)
    with open(os.path.join(work, "miter.v"), "w") as output:
        output.write(text)
    for file, body in includes.items():
        with open(os.path.join(work, file), "w") as output:
            output.write(body)
    with open(os.path.join(work, "flatten.ys"), "w") as output:
        output.write(FLATTEN)
    if run(["yosys", "-q", "-l", "flatten.log", "-s", "flatten.ys"], os.path.join(work, "flatten.out"), work) != 0:
        print(f"{mutant.name}: ERROR flattening the miter, see {work}/flatten.log")
        return False

    tasks = plan(mutant, arguments)
    unknown = set(arguments.task) - {task for task, _, _ in tasks}
    if unknown:
        raise SystemExit(f"no task named {sorted(unknown)}")
    chosen = [entry for entry in tasks if not arguments.task or entry[0] in arguments.task]
    for task, sby, _ in tasks:
        with open(os.path.join(work, f"{task}.sby"), "w") as output:
            output.write(sby)

    # one process a task, the base case before the induction
    def solve(task):
        began = time.time()
        try:
            run(["sby", "-j", "1", "-f", f"{task}.sby"], os.path.join(work, f"{task}.out"), work, timeout=mutant.timeout + 600)
        except subprocess.TimeoutExpired:
            pass
        status = task_status(work, task)
        print(f"{mutant.name} {task}: sby {status} ({time.time() - began:.0f} s)", flush=True)
        return status, time.time() - began

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(solve, [task for task, _, _ in chosen]))

    # a run that stopped, timed out or could not decide is not a proof
    seconds = time.time() - start
    statuses = [status for status, _ in results]
    passed = all(status == "PASS" for status in statuses) and len(chosen) == len(tasks)
    failed = [task for (task, _, _), status in zip(chosen, statuses) if status != "PASS"]
    summary = "sby " + ", ".join(f"{statuses.count(status)} {status}" for status in sorted(set(statuses)))
    if len(chosen) < len(tasks):
        summary += f", {len(chosen)} of {len(tasks)} tasks run"
    if failed:
        summary += f"; not passed: {' '.join(failed[:20])}" + (" ..." if len(failed) > 20 else "")
    if arguments.bmc:
        verdict = f"no assert fails within {arguments.bmc} steps" if passed else "an assert fails or the run did not end"
        print(f"{mutant.name}: {verdict} ({summary}; from reset; {seconds:.0f} s; {work})")
        return passed
    print(f"{mutant.name}: {'PROVED' if passed else 'NOT PROVED'} ({summary}; "
          f"{asserted} ports and registers asserted equal, {len(own)} left to the checks; "
          f"depth {mutant.depth}; {seconds:.0f} s; {work})")
    return passed


def main(mutant):
    miter.main(mutant, prove)
