import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BANKS = 8

SOURCES = [
    "rtl/amo_pkg.sv",
    "rtl/amo_clock_gate.sv",
    "tests/ICGx1_ASAP7_75t_R.v",
    "rtl/amo_fill_stage.sv",
]

SEND = "assign send = head_valid & credit[head_bank];"
BAD_SEND = "assign send = head_valid;"

# the top's and the bank's connections that the harness copies. The proof is
# on the fill stage alone, so a change to any of them must fail the run
# rather than leave the proof about wiring that no longer exists.
TOP_WIRING = [
    r"always_ff @\(posedge core_clk\)\s+fill_reset <= ~core_reset_n;",
    r"always_ff @\(posedge core_clk\)\s+bank_reset_n\[bank\] <= core_reset_n;",
    r"amo_fill_stage u_fill_stage \(\s+\.clock\(core_clk\),\s+\.reset\(fill_reset\),",
    r"\.fill_valid\(fill_valid\),\s+\.fill_index\(fill_index\),\s+\.fill_data\(fill_data\),\s+\.fill_credit\(fill_credit\),",
] + [
    rf"amo_bank u_bank{bank} \(\s+\.core_clk\(core_clk\),\s+\.ctrl_rst_n\(bank_reset_n\[{bank}\]\),"
    rf"[^;]*\.fill_valid\(fill_valid\[{bank}\]\),[^;]*\.fill_credit\(fill_credit\[{bank}\]\),"
    for bank in range(BANKS)
]

BANK_WIRING = [
    r"always_ff @\(posedge core_clk\) begin\s+reset_n_q <= ctrl_rst_n;\s+end",
    r"amo_bank_fill u_fill \([^;]*\.fill_valid\(fill_valid\),[^;]*\.fill_credit\(fill_credit\),",
]

# the fill credit of each bank as the bank proof of top mutant 102 keeps it,
# with the bank's reset made from the top's reset pin by the top's and the
# bank's registers
HARNESS = f"""
module fill_credit (
  input clock,
  input core_reset_n,
  input power_reset,
  input test_enable,
  input mem_rsp_valid,
  input [9:0] mem_rsp_tag,
  input [511:0] mem_rsp_data,
  input [{BANKS - 1}:0] fill_credit,
  input read_sent
);

  wire mem_rsp_ready;
  wire [{BANKS - 1}:0] fill_valid;
  wire [5:0] fill_index;
  wire [511:0] fill_data;
  wire hold_requests;
  wire old_discard;
  wire fill_pending;

  // reset copies of the top and the bank
  reg fill_reset;
  reg [{BANKS - 1}:0] bank_reset_n;
  reg [{BANKS - 1}:0] reset_n_q;

  always @(posedge clock) begin
    fill_reset <= !core_reset_n;
    bank_reset_n <= {{{BANKS}{{core_reset_n}}}};
    reset_n_q <= bank_reset_n;
  end

  amo_fill_stage u_fill_stage (
    .clock(clock),
    .reset(fill_reset),
    .power_reset(power_reset),
    .test_enable(test_enable),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_data(mem_rsp_data),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .read_sent(read_sent),
    .hold_requests(hold_requests),
    .old_discard(old_discard),
    .fill_pending(fill_pending)
  );

  // reset first, then the checks
  reg [1:0] phase = 2'd0;
  wire checking = phase == 2'd2;

  always @(posedge clock)
    if (!checking) phase <= phase + 2'd1;

  always @* if (!checking) assume (!core_reset_n);

  reg [{BANKS - 1}:0] credit = {{{BANKS}{{1'b1}}}};

  for (genvar b = 0; b < {BANKS}; b++) begin : g_bank
    always @(posedge clock)
      credit[b] <= !reset_n_q[b] || (credit[b] && !fill_valid[b]) || fill_credit[b];

    // no credit comes back while the top holds it, as the bank proof's fill group asserts
    always @* if (checking && credit[b]) assume (!fill_credit[b]);

    // a fill only against the bank's credit
    always @* if (checking && reset_n_q[b] && fill_valid[b]) assert (credit[b]);
  end
"""

# a second fill to each bank, after the bank has returned the first one's
# credit, shows that the assumptions leave the fills reachable
COVER = f"""
  reg [{BANKS - 1}:0] returned = {BANKS}'d0;

  always @(posedge clock)
    returned <= checking ? returned | fill_credit & reset_n_q : {BANKS}'d0;

  for (genvar b = 0; b < {BANKS}; b++) begin : g_cover
    always @* cover (checking && reset_n_q[b] && fill_valid[b] && returned[b]);
  end
"""


# for k-induction, which needs the credit kept in step with the ghost. The
# script connects the two stage wires to the flattened fill stage, since the
# Verilog reader takes no hierarchical names.
INVARIANTS = f"""
  wire [{BANKS - 1}:0] stage_credit;
  wire [1:0] stage_count;

  always @* if (checking) assert (bank_reset_n == {{{BANKS}{{!fill_reset}}}});

  for (genvar b = 0; b < {BANKS}; b++) begin : g_step
    always @* if (checking) begin
      assert (!(stage_credit[b] && fill_valid[b]));
      if (fill_valid[b])
        assert (reset_n_q[b]);
      if (reset_n_q[b])
        assert ((stage_credit[b] || fill_valid[b]) == credit[b]);
      else
        assert (stage_credit[b] && stage_count == 2'd0);
    end
  end
"""

CONNECT = """cd fill_credit
connect -set stage_credit u_fill_stage.credit
connect -set stage_count u_fill_stage.count
cd ..
"""


def check_wiring():
    missing = []
    for path, patterns in (("rtl/lyttelton_amo.sv", TOP_WIRING), ("rtl/amo_bank.sv", BANK_WIRING)):
        with open(os.path.join(ROOT, path)) as source:
            text = source.read()
        missing += [f"{path}: {pattern}" for pattern in patterns if not re.search(pattern, text)]
    return missing


def copy_sources(work, bad):
    files = []
    for path in SOURCES:
        with open(os.path.join(ROOT, path)) as source:
            text = source.read()
        if bad and path == "rtl/amo_fill_stage.sv":
            if text.count(SEND) != 1:
                raise SystemExit(f"{path}: the send condition occurs {text.count(SEND)} times, not once")
            text = text.replace(SEND, BAD_SEND)
        name = os.path.basename(path)
        with open(os.path.join(work, name), "w") as copy:
            copy.write(text)
        files.append(name)
    return files


def sby_file(files, mode, depth, timeout, engine, induction):
    listed = "".join(f"{name}\n" for name in files)
    return f"""[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
{engine}

[script]
read_slang {' '.join(files)} --top amo_fill_stage
read_verilog -sv -formal fill_credit.sv
hierarchy -top fill_credit
proc
flatten
{CONNECT if induction else ""}opt_clean
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$sr t:$dffsr t:$adff t:$aldff
prep -top fill_credit

[files]
{listed}fill_credit.sv
"""


def main():
    parser = argparse.ArgumentParser(description="fills to each bank only against its fill credit")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "fillcredit_proofs"))
    parser.add_argument("--bad", action="store_true", help="send without the credit, which must fail")
    parser.add_argument("--engine", help="sby engine line, 'abc pdr' for a proof and 'smtbmc yices' otherwise")
    parser.add_argument("--depth", type=int, help="induction depth for smtbmc, 4 by default, or steps from reset, 20 by default")
    parser.add_argument("--bmc", action="store_true", help="search from reset only, which proves nothing")
    parser.add_argument("--induction", action="store_true", help="k-induction with smtbmc and the step invariants, in place of PDR")
    parser.add_argument("--cover", action="store_true", help="reach a second fill to each bank instead of proving")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    missing = check_wiring()
    if missing:
        for line in missing:
            print(f"wiring not found: {line}")
        print("fill_credit: ERROR (the top or the bank no longer matches the harness)")
        sys.exit(1)

    name = "fill_credit" + ("_bad" if arguments.bad else "") + ("_cover" if arguments.cover else "")
    name += ("_induction" if arguments.induction else "") + ("_bmc" if arguments.bmc else "")
    work = os.path.abspath(os.path.join(arguments.work, name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()

    files = copy_sources(work, arguments.bad)
    with open(os.path.join(work, "fill_credit.sv"), "w") as output:
        output.write(HARNESS.lstrip("\n") + (COVER if arguments.cover else "") + (INVARIANTS if arguments.induction else "") + "\nendmodule\n")
    mode = "cover" if arguments.cover else "bmc" if arguments.bmc else "prove"
    depth = arguments.depth or (20 if mode != "prove" else 4)
    engine = arguments.engine or ("abc pdr" if mode == "prove" and not arguments.induction else "smtbmc yices")
    with open(os.path.join(work, f"{name}.sby"), "w") as output:
        output.write(sby_file(files, mode, depth, arguments.timeout, engine, arguments.induction))

    # sby runs one engine, so the check uses one solver process
    with open(os.path.join(work, f"{name}.out"), "w") as log:
        subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    status_file = os.path.join(work, name, "status")
    status = "ERROR"
    if os.path.exists(status_file):
        with open(status_file) as source:
            status = source.read().split()[0]

    seconds = time.time() - start
    if arguments.cover or arguments.bmc:
        what = f"{mode} {depth} steps from reset, not a proof"
    else:
        what = f"{engine}, depth {depth}" if engine.startswith("smtbmc") else engine
    print(f"{name}: sby {status} ({what}; {seconds:.0f} s; {work}/{name})")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
