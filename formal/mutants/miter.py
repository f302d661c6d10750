import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# the clock gate model is a latch open while the clock is low and an AND, the
# pattern that formalff -declockgate turns into clock enables on core_clk
MODELS = [
    "macros/fakeregfile_128x64.v",
    "macros/fakeregfile_64x64.v",
    "tests/ICGx1_ASAP7_75t_R.v",
]


# the group that holds the miter's own equality asserts
EQUAL = "equal"


class Group:
    def __init__(self, name, checks, engine=None, depth=None, needs=None):
        self.name = name
        self.checks = checks
        self.engine = engine
        self.depth = depth
        self.needs = needs


class Mutant:
    def __init__(self, name, design, path, old, new, bad, depth, expose=(),
                 unequal=(), checks="", reset_steps=2, reset_held="", abstract=(), timeout=3600,
                 engine="smtbmc yices", groups=(), needs=None):
        self.name = name
        self.design = design
        self.path = path
        self.old = old
        self.new = new
        self.bad = bad
        self.depth = depth
        self.expose = list(expose)
        self.unequal = [re.compile(pattern) for pattern in unequal]
        self.checks = checks
        self.reset_steps = reset_steps
        self.reset_held = reset_held
        self.abstract = list(abstract)
        self.timeout = timeout
        self.engine = engine
        self.groups = list(groups)
        self.needs = needs
        names = [group.name for group in self.groups]
        if len(set(names)) != len(names) or EQUAL in names:
            raise SystemExit(f"group names must differ and not be {EQUAL}: {names}")
        for group in self.groups + [self]:
            if group.needs is not None and not set(group.needs) <= set(names):
                raise SystemExit(f"{group.name} needs groups that are not defined: {group.needs}")


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def patch(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"{where}: the text to replace occurs {count} times, not once: {old!r}")
    return text.replace(old, new)


def copy_sources(design, work, side, edit, abstract):
    folder = os.path.join(work, side)
    os.makedirs(folder, exist_ok=True)
    files = []
    for path in design["files"] + MODELS:
        with open(os.path.join(ROOT, path)) as source:
            text = source.read()
        if edit and path == edit[0]:
            text = patch(text, edit[1], edit[2], path)
        name = os.path.splitext(os.path.basename(path))[0]
        if name in abstract:
            # ports only: the two copies then share whatever the macro returns
            header = re.search(r"^module\b.*?\);", text, re.M | re.S).group(0)
            text = "(* blackbox *)\n" + header + "\nendmodule\n"
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as copy:
            copy.write(text)
        files.append(target)
    return files


def prepare_script(design, files, side, mutant):
    top = design["top"]
    clock = design["clocks"][0]["port"]
    lines = [
        f"read_slang {' '.join(files)} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
    ]
    for name in mutant.abstract:
        lines.append(f"expose -evert t:{name}")
        lines.append(f"delete {name}")
    lines += [
        "opt_clean",
        "formalff -declockgate",
        "opt_clean",
        # a latch left over, or a flop on another clock, would be stepped wrongly
        "select -assert-none t:$dlatch t:$adlatch t:$sr t:$dffsr t:$adff t:$aldff",
        f"select -assert-none t:$dff t:$dffe %u w:{clock} %co:+[CLK] %d",
        "memory_map",
        "opt_clean",
        "dffunmap",
        "opt_clean",
        "select -assert-none t:$dffe t:$sdff t:$sdffe t:$mem t:$mem_v2",
    ]
    for selection in mutant.expose:
        lines.append(f"expose {selection}")
    # every flop's output becomes a port and its readers take an input beside it,
    # so that the wrapper can feed both copies from one state
    lines += [
        "expose -cut t:$dff %x:+[Q] t:$dff %d",
        "select -assert-none t:$dff %x:+[Q] t:$dff %d %co1 t:$dff %x:+[Q] %d",
        f"rename {top} {side}",
        f"write_rtlil {side}.il",
    ]
    return "\n".join(lines) + "\n"


def read_ports(path, side):
    ports = {}
    pattern = re.compile(r"^\s*wire (?:width (\d+) )?(input|output) \d+ (\S+)")
    inside = False
    with open(path) as rtlil:
        for line in rtlil:
            if line.startswith("module "):
                inside = line.split()[1] == "\\" + side
            match = inside and pattern.match(line)
            if match:
                width = int(match.group(1) or 1)
                name = match.group(3)
                ports[name[1:] if name.startswith("\\") else name] = (match.group(2), width)
    return ports


def wrapper(design, mutant, gold, gate):
    clock = design["clocks"][0]["port"]
    resets = [design["reset"]] + design.get("more_resets", [])
    for ports, other in ((gold, gate), (gate, gold)):
        missing = [name for name in ports if name not in other]
        if missing:
            raise SystemExit(f"{len(missing)} ports of one copy have no twin, first {missing[:5]}")

    names = {}
    for name in gold:
        short = sanitize(name)
        if short in names.values():
            raise SystemExit(f"two ports map to {short}")
        names[name] = short

    # state inputs made by the cut, and the primary inputs
    state = [name[:-2] for name, (direction, _) in gold.items() if direction == "input" and name.endswith(".i")]
    inputs = [name for name, (direction, _) in gold.items() if direction == "input" and not name.endswith(".i")]
    outputs = [name for name, (direction, _) in gold.items() if direction == "output"]
    own = [name for name in state if any(p.search(name) for p in mutant.unequal)]
    if len(own) != len(mutant.unequal):
        raise SystemExit(f"the registers kept apart are {own}, not one for each of {len(mutant.unequal)} patterns")

    lines = ["module miter ("]
    lines.append(",\n".join(f"  input [{gold[name][1] - 1}:0] {names[name]}" for name in inputs))
    lines.append(");")
    lines.append("")
    for name in outputs:
        width = gold[name][1]
        lines.append(f"  wire [{width - 1}:0] gold_{names[name]};")
        lines.append(f"  wire [{width - 1}:0] gate_{names[name]};")
    lines.append("")

    # the mutated copy reads the original's registers, except those kept apart
    for side in ("gold", "gate"):
        connections = [f"    .{reference(name)}({names[name]})" for name in inputs]
        for name in state:
            source = side if name in own else "gold"
            connections.append(f"    .{reference(name + '.i')}({source}_{names[name]})")
        connections += [f"    .{reference(name)}({side}_{names[name]})" for name in outputs]
        lines.append(f"  {side} u_{side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # reset first, then the checks
    steps = mutant.reset_steps
    lines.append("  reg [2:0] phase = 3'd0;")
    lines.append("  reg checked = 1'b0;")
    lines.append(f"  wire checking = phase == 3'd{steps};")
    lines.append("")
    lines.append(f"  always @(posedge {names[clock]}) begin")
    lines.append("    if (!checking) phase <= phase + 3'd1;")
    lines.append("    checked <= checking;")
    lines.append("  end")
    lines.append("")
    lines.append("  always @* begin")
    for reset in resets:
        level = "1'b0" if reset["active"] == "low" else "1'b1"
        lines.append(f"    if (!checking) assume ({names[reset['port']]} == {level});")
    for name in own:
        lines.append(f"    if (!checking) assume (gold_{names[name]} == gate_{names[name]});")
    lines.append("  end")
    lines.append("")
    if mutant.reset_held:
        # without this the induction could start between the reset pin and the reset's registered copy
        lines.append(f"  always @* if (!checking) assert ({mutant.reset_held});")
    lines.append(f"  always @* assert (phase <= 3'd{steps});")
    lines.append("")

    # the ports in every cycle after reset, the next state from every such cycle on
    registers = [name for name in outputs if name in state and name not in own]
    ports = [name for name in outputs if name not in state]
    equal = ["  always @* begin"]
    for name in ports:
        equal.append(f"    if (checking) assert (gold_{names[name]} == gate_{names[name]});")
    for name in registers:
        equal.append(f"    if (checked) assert (gold_{names[name]} == gate_{names[name]});")
    equal.append("  end")
    includes = {}
    if not mutant.groups:
        lines += equal
        lines.append("")
    lines.append(mutant.checks.strip("\n"))
    lines.append("")

    # each group in a file of its own, which the sby tasks select by source
    if mutant.groups:
        includes[include_file(EQUAL)] = "\n".join(equal) + "\n"
        for group in mutant.groups:
            includes[include_file(group.name)] = group.checks.strip("\n") + "\n"
        for file in includes:
            lines.append(f'`include "{file}"')
        lines.append("")

    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(ports) + len(registers), own, includes


def include_file(group):
    return f"checks_{group}.vh"


def run(command, log, cwd, timeout=None):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode


def prepare(mutant, arguments):
    with open(os.path.join(ROOT, "designs", mutant.design + ".json")) as source:
        design = json.load(source)
    suffix = ("_bad" if arguments.bad else "") + (f"_bmc{arguments.bmc}" if arguments.bmc else "")
    work = os.path.abspath(os.path.join(arguments.work, mutant.name + suffix))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()

    sides = {"gold": None, "gate": mutant.bad if arguments.bad else (mutant.path, mutant.old, mutant.new)}
    for side, edit in sides.items():
        files = copy_sources(design, work, side, edit, mutant.abstract)
        script = os.path.join(work, f"prepare_{side}.ys")
        with open(script, "w") as output:
            output.write(prepare_script(design, files, side, mutant))
        if run(["yosys", "-q", "-l", f"prepare_{side}.log", "-s", script], os.path.join(work, f"prepare_{side}.out"), work) != 0:
            print(f"{mutant.name}: ERROR preparing the {side} copy, see {work}/prepare_{side}.log")
            return None

    gold = read_ports(os.path.join(work, "gold.il"), "gold")
    gate = read_ports(os.path.join(work, "gate.il"), "gate")
    return design, work, start, gold, gate


def prove(mutant, arguments):
    prepared = prepare(mutant, arguments)
    if prepared is None:
        return False
    design, work, start, gold, gate = prepared

    text, asserted, own, includes = wrapper(design, mutant, gold, gate)
    with open(os.path.join(work, "miter.v"), "w") as output:
        output.write(text)
    for file, body in includes.items():
        with open(os.path.join(work, file), "w") as output:
            output.write(body)

    tasks = plan(mutant, arguments, list(includes))
    unknown = set(arguments.task) - {task for task, _, _ in tasks}
    if unknown:
        raise SystemExit(f"no task named {sorted(unknown)}; the tasks are {[task for task, _, _ in tasks]}")
    chosen = [entry for entry in tasks if not arguments.task or entry[0] in arguments.task]
    for task, sby, _ in tasks:
        with open(os.path.join(work, f"{task}.sby"), "w") as output:
            output.write(sby)

    def solve(task):
        began = time.time()
        try:
            run(["sby", "-f", f"{task}.sby"], os.path.join(work, f"{task}.out"), work, timeout=mutant.timeout + 600)
        except subprocess.TimeoutExpired:
            pass
        return task_status(work, task), time.time() - began

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(solve, [task for task, _, _ in chosen]))

    # a run that stopped, timed out or could not decide is not a proof
    seconds = time.time() - start
    if len(tasks) > 1:
        for (task, _, depth), (status, taken) in zip(chosen, results):
            print(f"{mutant.name} {task}: sby {status} (depth {depth}; {taken:.0f} s; {work}/{task})")
    statuses = [status for status, _ in results]
    passed = all(status == "PASS" for status in statuses) and len(chosen) == len(tasks)
    summary = "sby " + ", ".join(sorted(set(statuses)))
    if len(chosen) < len(tasks):
        summary += f", {len(chosen)} of {len(tasks)} tasks run"
    if arguments.bmc:
        verdict = f"no assert fails within {arguments.bmc} steps" if passed else "an assert fails or the run did not end"
        print(f"{mutant.name}: {verdict} ({summary}; from reset; {seconds:.0f} s; {work})")
        return passed
    print(f"{mutant.name}: {'PROVED' if passed else 'NOT PROVED'} ({summary}; "
          f"{asserted} ports and registers asserted equal, {len(own)} left to the checks; "
          f"depth {mutant.depth}; {seconds:.0f} s; {work})")
    return passed


def task_status(work, task):
    status_file = os.path.join(work, task, "status")
    if not os.path.exists(status_file):
        return "ERROR"
    with open(status_file) as source:
        return source.read().split()[0]


def plan(mutant, arguments, includes):
    mode = "bmc" if arguments.bmc else "prove"
    if not mutant.groups:
        depth = arguments.bmc or mutant.depth
        return [("miter", sby_file(mode, depth, mutant.timeout, arguments.engine or mutant.engine), depth)]

    # one task per group, then the equality. A task takes the groups before it
    # as assumptions in the same cycle and the groups after it one cycle late,
    # so no task assumes what it proves and together they make one induction.
    # A group that names what it needs drops the other groups, and the
    # equality is left out of every other task, since no invariant reads it.
    order = mutant.groups + [Group(EQUAL, "", mutant.engine, mutant.depth, mutant.needs)]
    tasks = []
    for index, group in enumerate(order):
        edits = []
        for other_index, other in enumerate(order):
            if other is group:
                continue
            selection = f"t:$check a:src={include_file(other.name)}:* %i"
            edits.append(f"select -assert-min 1 {selection}")
            if other.name == EQUAL or group.needs is not None and other.name not in group.needs:
                edits.append(f"chformal -assert -remove {selection}")
            elif other_index < index:
                edits.append(f"chformal -assert -assert2assume {selection}")
            else:
                edits.append(f"chformal -assert -delay 1 {selection}")
                edits.append(f"chformal -assert -assert2assume {selection}")
        depth = arguments.bmc or group.depth or mutant.depth
        engine = arguments.engine or group.engine or mutant.engine
        tasks.append((group.name, sby_file(mode, depth, mutant.timeout, engine, includes, edits), depth))
    return tasks


def sby_file(mode, depth, timeout, engine, includes=(), edits=()):
    # the delayed assumptions would be moved back a cycle by sby's early assumes
    early = "assume_early off\n" if edits else ""
    read = "read_verilog -sv -formal miter.v\nprep -flatten -top miter"
    if edits:
        read = "read_verilog -sv -formal miter.v\nhierarchy -top miter\nproc\n" + "\n".join(edits) + "\nprep -flatten -top miter"
    files = "".join(f"{file}\n" for file in includes)
    return f"""[options]
mode {mode}
depth {depth}
timeout {timeout}
{early}
[engines]
{engine}

[script]
read_rtlil gold.il
read_rtlil gate.il
{read}
# the mutated copy's flops hold what the original's compute from the same state,
# and merging them is the equal start that the wrapper assumes
opt_merge
opt -keepdc

[files]
gold.il
gate.il
miter.v
{files}"""


def main(mutant, proof=None):
    parser = argparse.ArgumentParser(description=f"sequential equivalence of mutant {mutant.name}")
    parser.add_argument("--work", default=os.environ.get("MUTANTS_WORK", os.path.join(ROOT, "build", "mutants_proofs")))
    parser.add_argument("--bad", action="store_true", help="prove a visible mutant of the same signal instead, which must fail")
    parser.add_argument("--bmc", type=int, default=0, metavar="DEPTH",
                        help="search for a failing assert within DEPTH steps of reset instead of proving")
    parser.add_argument("--task", action="append", default=[], help="run only this task of a split proof, which then proves nothing")
    parser.add_argument("--jobs", type=int, default=1, help="tasks run at once, one process each")
    parser.add_argument("--timeout", type=int, help="seconds for each task in place of the mutant's own")
    parser.add_argument("--engine", help="sby engine line for every task in place of the tasks' own, such as 'smtbmc z3' or 'abc pdr'")
    arguments = parser.parse_args()
    if arguments.timeout:
        mutant.timeout = arguments.timeout
    proved = (proof or prove)(mutant, arguments)
    sys.exit(0 if proved else 1)
