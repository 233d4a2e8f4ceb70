#!/usr/bin/env python3
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The second top is a renamed copy of the RTL in which u_part0 holds hand-made copies of the
# partition's control survivors, each switched on by a plusarg (+mutantN).


# RENAMED COPY
def copy_renamed(folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    sources = sorted(name for name in os.listdir(os.path.join(ROOT, "rtl")) if name.endswith(".sv"))
    modules = []
    for name in sources:
        modules += re.findall(r"^module\s+(\w+)", open(os.path.join(ROOT, "rtl", name)).read(), re.M)
    for name in sources:
        if name == "bf_pkg.sv":
            continue
        text = open(os.path.join(ROOT, "rtl", name)).read()
        for module in modules:
            text = re.sub(rf"\b{module}\b", f"{module}_m", text)
        open(os.path.join(folder, name), "w").write(text)

    # Only u_part0 carries the survivors, as in the sign-off's mutants check.
    edit(folder, "whitby_bf.sv", "  bf_partition_m u_part1 (", "  bf_partition u_part1 (")
    edit(folder, "whitby_bf.sv", "  bf_partition_m u_part2 (", "  bf_partition u_part2 (")
    edit(folder, "whitby_bf.sv", "  bf_partition_m u_part3 (", "  bf_partition u_part3 (")


def edit(folder, name, old, new):
    path = os.path.join(folder, name)
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"miter: {name}: expected one '{old.splitlines()[0]}', found {text.count(old)}")
    open(path, "w").write(text.replace(old, new))


# SURVIVORS
def add_survivors(folder):
    # 91 and 108: the accel enables of lanes 2 and 3
    edit(folder, "bf_recurrence.sv", "module bf_recurrence_m\n  import bf_pkg::*;\n(",
         "module bf_recurrence_m\n  import bf_pkg::*;\n#(parameter int LANE = 0)\n(")
    edit(folder, "bf_recurrence.sv", """    end else if (start) begin
      delay_accel <= seed.delay_accel;
      phase_accel <= seed.phase_accel;
      pointer <= frame_pointer;
      full <= frame_full;
    end""", """    end else begin
      if ((m108 && LANE == 3) ? !start : start) delay_accel <= seed.delay_accel;
      if ((m91 && LANE == 2) ? 1'b1 : start) phase_accel <= seed.phase_accel;
      if (start) begin
        pointer <= frame_pointer;
        full <= frame_full;
      end
    end""")
    edit(folder, "bf_recurrence.sv", "  // ELEMENT COUNT", """  bit m91, m108;
  initial begin
    m91 = $test$plusargs("mutant91");
    m108 = $test$plusargs("mutant108");
  end

  // ELEMENT COUNT""")
    edit(folder, "bf_lane.sv", "  bf_recurrence_m u_recurrence (", "  bf_recurrence_m #(.LANE(LANE)) u_recurrence (")

    # 102: the access pipeline of lane 0 without its reset
    edit(folder, "bf_lane.sv", """  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= BANK_STAGES; stage++) begin
        access[stage] <= '0;""", """  bit m102;
  initial m102 = $test$plusargs("mutant102");

  always_ff @(posedge clk) begin
    if (!((m102 && LANE == 0) ? 1'b1 : reset_n)) begin
      for (int stage = 1; stage <= BANK_STAGES; stage++) begin
        access[stage] <= '0;""")

    # 100 and 113: write_now of banks 3 and 1
    edit(folder, "bf_bank_port.sv", "  assign write_now = !read_hit && (write_first || write_due);", """  bit m100, m113;
  initial begin
    m100 = $test$plusargs("mutant100");
    m113 = $test$plusargs("mutant113");
  end
  assign write_now = !read_hit && (((m100 && BANK == 3) || (m113 && BANK == 1)) ? 1'b1 : (write_first || write_due));""")

    # 112: the enable of the partial output register's gate
    edit(folder, "bf_psum_output.sv", "    .enable(any_ready || !reset_n),", "    .enable(any_ready || (m112 ? reset_n : !reset_n)),")
    edit(folder, "bf_psum_output.sv", "  // LANE SELECT", """  bit m112;
  initial m112 = $test$plusargs("mutant112");

  // LANE SELECT""")


# EARLY SEEDS
# +early_seeds=N bypasses the seed registers of the south port (N >= 1), of u_part0's pins (N >= 2)
# and of the seed generator's output (N >= 3). Every lane's seeds then still reach the partition
# inside the window that the interface gives for the seed bus.
def bypass(folder, name, signals, level, marker):
    path = os.path.join(folder, name)
    text = open(path).read()
    declarations = ""
    assigns = ""
    for signal, width, source in signals:
        text, count = re.subn(rf"^(\s+){signal} <= ", rf"\1{signal}_r <= ", text, flags=re.M)
        if count == 0:
            sys.exit(f"miter: {name}: no register {signal}")
        declarations += f"  logic {width} {signal}_r;\n"
        assigns += f"  assign {signal} = early ? {source} : {signal}_r;\n"
    block = ("  bit early;\n  int early_level;\n"
             f"  initial early = $value$plusargs(\"early_seeds=%d\", early_level) && early_level >= {level};\n"
             + declarations + assigns + "\n" + marker)
    if text.count(marker) != 1:
        sys.exit(f"miter: {name}: no single '{marker.strip()}'")
    open(path, "w").write(text.replace(marker, block))


def add_early_seeds(folder):
    bypass(folder, "bf_south_port.sv", [("seed_valid", "", "seed_valid_in"), ("seed_lane", "[1:0]", "seed_lane_in"),
                                        ("seed_half", "", "seed_half_in"), ("seed_data", "[63:0]", "seed_data_in")],
           1, "  // SEED BUS")
    bypass(folder, "bf_partition.sv", [("seed_in_valid", "", "seed_valid"),
                                       ("seed_in_lane", "[LANE_WIDTH-1:0]", "seed_lane"),
                                       ("seed_in_half", "", "seed_half"),
                                       ("seed_in_data", "[HALF_WIDTH-1:0]", "seed_data")],
           2, "  // SEED PORT REGISTERS")
    bypass(folder, "bf_seed_gen.sv", [("seed_valid", "", "term_valid"), ("seed_lane", "[1:0]", "term_lane"),
                                      ("seed_half", "", "term_half"), ("seed_data", "[3:0][63:0]", "calc_seed")],
           3, "  // SEED REGISTERS")


# MITER BENCH
# The top-level testbench drives both tops. Every top output is compared in every cycle once the
# run checks beams, and the cycles in which each survivor's own state differs are counted.
OUTPUTS = [("beam_valid", 1), ("beam_data", 128), ("s_axi_awready", 1), ("s_axi_wready", 1), ("s_axi_bresp", 2),
           ("s_axi_bvalid", 1), ("s_axi_arready", 1), ("s_axi_rdata", 32), ("s_axi_rresp", 2), ("s_axi_rvalid", 1),
           ("scan_out", 9)]

COMPARE = r'''
  // MITER
  int top_diff = 0;
  int first_top_diff = -1;
  int psum_diff = 0;
  int accel_diff = 0;
  int access_diff = 0;
  int write_diff = 0;
  int read_word_diff = 0;

  task automatic compare_tops();
    if (!checking)
      return;
    if ({TOP} !== {TOP_M}) begin
      top_diff++;
      if (first_top_diff < 0)
        first_top_diff = edge_now;
    end
    if ({dut.u_part0.psum_valid, dut.u_part0.psum_lane, dut.u_part0.psum_clamp, dut.u_part0.psum_data} !==
        {dut_m.u_part0.psum_valid, dut_m.u_part0.psum_lane, dut_m.u_part0.psum_clamp, dut_m.u_part0.psum_data})
      psum_diff++;
    if (dut.u_part0.g_lane[2].u_lane.u_recurrence.phase_accel !== dut_m.u_part0.g_lane[2].u_lane.u_recurrence.phase_accel ||
        dut.u_part0.g_lane[3].u_lane.u_recurrence.delay_accel !== dut_m.u_part0.g_lane[3].u_lane.u_recurrence.delay_accel)
      accel_diff++;
    for (int stage = 1; stage <= 5; stage++) begin
      if (dut.u_part0.g_lane[0].u_lane.access[stage] !== dut_m.u_part0.g_lane[0].u_lane.access[stage]) begin
        access_diff++;
        break;
      end
    end
    if ({dut.u_part0.g_bank[1].u_port.access_we, dut.u_part0.g_bank[3].u_port.access_we} !==
        {dut_m.u_part0.g_bank[1].u_port.access_we, dut_m.u_part0.g_bank[3].u_port.access_we})
      write_diff++;
    if ((dut.u_part0.g_bank[1].u_port.tag_valid &&
         dut.u_part0.g_bank[1].u_port.bank_data !== dut_m.u_part0.g_bank[1].u_port.bank_data) ||
        (dut.u_part0.g_bank[3].u_port.tag_valid &&
         dut.u_part0.g_bank[3].u_port.bank_data !== dut_m.u_part0.g_bank[3].u_port.bank_data))
      read_word_diff++;
  endtask
'''


def write_bench(path):
    text = open(os.path.join(ROOT, "tb", "whitby_bf_tb.sv")).read()
    text = replace_once(text, "module whitby_bf_tb;", "module whitby_bf_miter;")
    begin = text.index("  whitby_bf dut (")
    end = text.index(");", begin) + 2
    instance = text[begin:end].replace("whitby_bf dut (", "whitby_bf_m dut_m (")
    for name, _ in OUTPUTS:
        instance = replace_once(instance, f".{name}({name})", f".{name}({name}_m)")
    declarations = "".join(f"  logic [{width - 1}:0] {name}_m;\n" for name, width in OUTPUTS)
    compare = COMPARE.replace("{TOP}", "{" + ", ".join(name for name, _ in OUTPUTS) + "}")
    compare = compare.replace("{TOP_M}", "{" + ", ".join(f"{name}_m" for name, _ in OUTPUTS) + "}")
    text = text[:end] + "\n\n" + declarations + "\n" + instance + "\n" + compare + text[end:]
    text = replace_once(text, "      check_beam();\n", "      check_beam();\n      compare_tops();\n")
    text = replace_once(text, "    if (errors == 0)\n      $display(\"BENCH PASS\");", """    $display("MITER test=%s top_diff=%0d first_top_diff=%0d psum_diff=%0d accel_diff=%0d access_diff=%0d write_diff=%0d read_word_diff=%0d",
             test_name, top_diff, first_top_diff, psum_diff, accel_diff, access_diff, write_diff, read_word_diff);
    if (errors == 0)
      $display("BENCH PASS");""")
    open(path, "w").write(text)


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"miter: the top-level testbench has {text.count(old)} of '{old.strip()}'")
    return text.replace(old, new)


if __name__ == "__main__":
    work = sys.argv[1]
    copy_renamed(os.path.join(work, "rtl_m"))
    add_survivors(os.path.join(work, "rtl_m"))
    add_early_seeds(os.path.join(work, "rtl_m"))
    write_bench(os.path.join(work, "miter_tb.sv"))
