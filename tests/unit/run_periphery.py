#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("BUILD", ROOT / "build" / "rtl_c"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
IHP = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
SKY = PDK_ROOT / "sky130A" / "libs.ref"
THREADS = "4"

KIT_CELLS = {
    "ihp": [IHP / "sg13g2_stdcell/verilog/sg13g2_udp.v",
            IHP / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"],
    "sky130": [SKY / "sky130_fd_sc_hd/verilog/primitives.v",
               SKY / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"],
}

KIT_MACROS = {
    "ihp": [ROOT / "tests/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv",
            ROOT / "tests/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv",
            ROOT / "tests/models/ihp_sram_2p_model.sv"],
    "sky130": [SKY / "sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
               SKY / "sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"],
}

# The sky130hd cell models select their plain functional body with FUNCTIONAL.
# The IHP macros are the project's own models in tests/models, which have one body.
KIT_DEFINES = {"ihp": [], "sky130": ["-DFUNCTIONAL", "-DUNIT_DELAY="]}

KIT_LIBERTY = {
    "ihp": [IHP / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            IHP / "sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib",
            IHP / "sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"],
    "sky130": [SKY / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
               SKY / "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
               SKY / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"],
}

BENCHES = {
    "fifo": {
        "top": "tb_llr_fifo",
        "rtl": ["rtl/tcm_sync.sv", "rtl/tcm_reset_sync.sv", "rtl/tcm_llr_fifo.sv", "rtl/{kit}/tcm_clock_gate.sv"],
        "models": KIT_CELLS,
        # slow, near and fast reader clocks against the 100 MHz core clock
        "runs": [("llr 125 MHz", ["+llr_half=3.9937"], True),
                 ("llr 184 MHz", ["+llr_half=2.7131", "+verilator+seed+7"], True),
                 ("llr 82 MHz", ["+llr_half=6.1033", "+verilator+seed+11"], True)],
    },
    "regs": {
        "top": "tb_regs",
        "rtl": ["rtl/tcm_reset_sync.sv", "rtl/tcm_status.sv", "rtl/tcm_regs.sv", "rtl/{kit}/tcm_clock_gate.sv"],
        "models": KIT_CELLS,
        "runs": [("directed", [], True)],
    },
    "mem": {
        "top": "tb_mem",
        "rtl": ["rtl/{kit}/tcm_mem_2p_1024x32.sv", "rtl/{kit}/tcm_mem_1p_256x48.sv"],
        "models": KIT_MACROS,
        "runs": [("read latency 1", [], True),
                 ("checked at latency 2", ["+latency=2"], False),
                 ("write and read of one address", ["+collide"], False)],
    },
}

# Seeded defects, each of which the named bench must catch:
# name, bench, kit, file, text, replacement
MUTANTS = [
    ("full without pointer wrap", "fifo", "ihp", "rtl/tcm_llr_fifo.sv",
     "{~rd_gray_seen[PTR_WIDTH-1:PTR_WIDTH-2], rd_gray_seen[PTR_WIDTH-3:0]}", "rd_gray_seen"),
    ("write side cleared by the core reset", "fifo", "ihp", "rtl/tcm_llr_fifo.sv",
     "assign wr_rst_n = test_mode ? llr_rst_n : read_held_n;",
     "assign wr_rst_n = test_mode ? llr_rst_n : core_rst_n;"),
    ("write side never cleared", "fifo", "ihp", "rtl/tcm_llr_fifo.sv",
     "assign wr_rst_n = test_mode ? llr_rst_n : read_held_n;",
     "assign wr_rst_n = test_mode ? llr_rst_n : 1'b1;"),
    ("read side ignores the core reset", "fifo", "ihp", "rtl/tcm_llr_fifo.sv",
     "assign rd_rst_n = test_mode ? llr_rst_n : core_seen_n;",
     "assign rd_rst_n = test_mode ? llr_rst_n : llr_rst_n;"),
    ("LLR reset not at once", "fifo", "ihp", "rtl/tcm_llr_fifo.sv",
     "    .rst_n (llr_rst_n),\n    .d     (core_rst_n),",
     "    .rst_n (1'b1),\n    .d     (core_rst_n & llr_rst_n),"),
    ("drop when not full", "fifo", "ihp", "rtl/tcm_llr_fifo.sv",
     "assign drop = wr_valid & wr_open & full;", "assign drop = wr_valid & wr_open & ~full;"),
    ("never drop", "fifo", "ihp", "rtl/tcm_llr_fifo.sv",
     "assign drop = wr_valid & wr_open & full;", "assign drop = 1'b0;"),
    ("valid kept after the last word", "fifo", "ihp", "rtl/tcm_llr_fifo.sv",
     "m_llr_valid <= load | (m_llr_valid & ~transfer);", "m_llr_valid <= load | m_llr_valid;"),
    ("valid withdrawn while stalled", "fifo", "ihp", "rtl/tcm_llr_fifo.sv",
     "m_llr_valid <= load | (m_llr_valid & ~transfer);",
     "m_llr_valid <= load | (m_llr_valid & ~transfer & m_llr_ready);"),
    ("read pointer moves on load", "fifo", "ihp", "rtl/tcm_llr_fifo.sv",
     "      if (transfer) begin\n        rd_bin <= rd_bin_after;",
     "      if (load) begin\n        rd_bin <= rd_bin_after;"),
    ("word gate off by one", "fifo", "sky130", "rtl/tcm_llr_fifo.sv",
     "(wr_bin[PTR_WIDTH-2:0] == INDEX)", "(wr_bin[PTR_WIDTH-2:0] == INDEX + 1'b1)"),
    ("strobes ignored", "regs", "ihp", "rtl/tcm_regs.sv",
     "assign control_write = write_go & (write_word == WORD_CONTROL) & write_strb[0];",
     "assign control_write = write_go & (write_word == WORD_CONTROL);"),
    ("read sees a write at the same edge", "regs", "ihp", "rtl/tcm_regs.sv",
     "WORD_CONTROL:      read_value = {31'd0, enable};",
     "WORD_CONTROL:      read_value = {31'd0, control_write ? write_data[0] : enable};"),
    ("clear beats a drop in the write cycle", "regs", "ihp", "rtl/tcm_status.sv",
     "assign clear_pulse = overflow_clear & ~clear_seen & ~(|drop_history);",
     "assign clear_pulse = overflow_clear & ~clear_seen;"),
    ("clear beats a drop in the clear cycle", "regs", "ihp", "rtl/tcm_status.sv",
     "overflow <= word_drop | (overflow & ~clear_pulse);", "overflow <= (word_drop | overflow) & ~clear_pulse;"),
    ("clear acts twice", "regs", "ihp", "rtl/tcm_status.sv",
     "assign clear_pulse = overflow_clear & ~clear_seen & ~(|drop_history);",
     "assign clear_pulse = overflow_clear & ~(|drop_history);"),
    ("W1C ignores the data bit", "regs", "ihp", "rtl/tcm_regs.sv",
     "overflow_clear <= status_write & write_data[0];", "overflow_clear <= status_write;"),
    ("CONFIG not locked", "regs", "ihp", "rtl/tcm_regs.sv",
     "& write_strb[0] & ~enable & ~running;", "& write_strb[0];"),
    ("unused address aliases", "regs", "ihp", "rtl/tcm_regs.sv",
     "case (s_axi_araddr[7:2])", "case ({3'd0, s_axi_araddr[4:2]})"),
    ("ready in reset", "regs", "ihp", "rtl/tcm_regs.sv",
     "assign s_axi_arready = port_open & ~s_axi_rvalid;", "assign s_axi_arready = ~s_axi_rvalid;"),
    ("read data not reset", "regs", "sky130", "rtl/tcm_regs.sv",
     "      s_axi_rdata <= 32'd0;", "      s_axi_rdata <= s_axi_rdata;"),
    ("core reset keeps ENABLE", "regs", "ihp", "rtl/tcm_regs.sv",
     "if (!core_rst_n) begin", "if (1'b0) begin"),
    ("ENABLE cannot fall", "regs", "ihp", "rtl/tcm_regs.sv",
     "enable <= write_data[0];", "enable <= write_data[0] | enable;"),
    ("counter read after the step", "regs", "ihp", "rtl/tcm_status.sv",
     "assign count[i] = value;", "assign count[i] = value + {31'd0, count_inc[i]};"),
    ("counters swapped", "regs", "ihp", "rtl/tcm_status.sv",
     "assign count_inc = {symbol_drop_inc, word_drop, step_inc};",
     "assign count_inc = {word_drop, symbol_drop_inc, step_inc};"),
    ("counter saturates", "regs", "ihp", "rtl/tcm_status.sv",
     "value <= value + 32'd1;", "value <= (value == 32'hFFFF_FFFF) ? value : value + 32'd1;"),
    ("response dropped without bready", "regs", "ihp", "rtl/tcm_regs.sv",
     "end else if (s_axi_bready) begin\n        s_axi_bvalid <= 1'b0;",
     "end else begin\n        s_axi_bvalid <= 1'b0;"),
    ("CONFIG reset value", "regs", "sky130", "rtl/tcm_regs.sv",
     "delta_scale <= 2'd2;", "delta_scale <= 2'd0;"),
    ("ID value", "regs", "ihp", "rtl/tcm_regs.sv",
     "32'h534F5641;", "32'h534F5640;"),
    ("STATUS bit order", "regs", "ihp", "rtl/tcm_regs.sv",
     "{29'd0, draining, running, overflow}", "{29'd0, running, draining, overflow}"),
    ("bank select not registered", "mem", "sky130", "rtl/sky130/tcm_mem_2p_1024x32.sv",
     "assign rd_data = read_upper ? bank1_dout : bank0_dout;",
     "assign rd_data = rd_addr[9] ? bank1_dout : bank0_dout;"),
    ("upper bytes not written", "mem", "sky130", "rtl/sky130/tcm_mem_1p_256x48.sv",
     ".wmask0 (4'h3),", ".wmask0 (4'h1),"),
    ("write in test", "mem", "sky130", "rtl/sky130/tcm_mem_1p_256x48.sv",
     "assign access = en & ~test_en;", "assign access = en;"),
    ("bit mask cleared", "mem", "ihp", "rtl/ihp/tcm_mem_2p_1024x32.sv",
     ".A_BM        ({32{1'b1}}),", ".A_BM        (32'd0),"),
    ("write in test", "mem", "ihp", "rtl/ihp/tcm_mem_2p_1024x32.sv",
     "assign write_access = wr_en & ~test_en;", "assign write_access = wr_en;"),
    ("read enable inverted", "mem", "ihp", "rtl/ihp/tcm_mem_1p_256x48.sv",
     ".A_REN       (~we),", ".A_REN       (we),"),
]


def run(command, log, cwd=ROOT):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    return result.returncode


def build(bench, kit, folder, rtl_root=ROOT):
    spec = BENCHES[bench]
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(rtl_root / path.format(kit=kit)) for path in spec["rtl"]]
    # The benches keep their C++ in one unoptimized file. This Verilator
    # splits a fork inside a long initial block into functions that do not
    # compile, and -O0 keeps the build of the long sequences short.
    command = ["verilator", "--binary", "--timing", "--assert", "-j", THREADS,
               "--output-split", "0", "--output-split-cfuncs", "0",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--timescale", "1ns/1ps", "--top-module", spec["top"], "-Mdir", str(folder),
               *KIT_DEFINES[kit], str(ROOT / "tests/unit/bench.vlt"),
               str(ROOT / "tests/unit" / (spec["top"] + ".sv")), *sources,
               *[str(path) for path in spec["models"][kit]]]
    if run(command, folder / "build.log") != 0:
        return None
    return folder / ("V" + spec["top"])


def failed_checks(log):
    text = Path(log).read_text(errors="replace")
    names = sorted(set(re.findall(r"FAILED check (\S+)", text)))
    if not names and re.search(r"Assertion failed in \S+\.u_2p", text):
        names = ["address conflict assertion"]
    if not names and "tb_mem FAILED" in text:
        names = ["read data"]
    return names


def simulate(binary, arguments, log):
    code = run([str(binary), *arguments], log)
    passed = code == 0 and re.search(r"tb_\w+ PASSED", Path(log).read_text(errors="replace")) is not None
    return passed


def run_benches(kits, benches, report):
    ok = True
    for bench in benches:
        for kit in kits:
            folder = BUILD / f"{bench}_{kit}"
            binary = build(bench, kit, folder)
            if binary is None:
                report.append((bench, kit, "build", "FAIL", f"see {folder / 'build.log'}"))
                ok = False
                continue
            for index, (label, arguments, should_pass) in enumerate(BENCHES[bench]["runs"]):
                log = folder / f"run{index}.log"
                passed = simulate(binary, arguments, log)
                if passed == should_pass:
                    outcome = "pass" if passed else "fails as it must"
                    detail = ", ".join(failed_checks(log)) if not passed else summary(log)
                    report.append((bench, kit, label, outcome, detail))
                else:
                    report.append((bench, kit, label, "FAIL", f"see {log}"))
                    ok = False
    return ok


def summary(log):
    text = Path(log).read_text(errors="replace")
    lines = [line for line in text.splitlines()
             if line.startswith(("words due", "2p read", "1p read", "checked", "checks run"))]
    return "; ".join(lines)


def run_mutants(kits, benches, report):
    ok = True
    for index, (name, bench, kit, path, text, replacement) in enumerate(MUTANTS):
        if bench not in benches or kit not in kits:
            continue
        mutant_root = BUILD / "mutants" / f"m{index:02d}"
        if mutant_root.exists():
            shutil.rmtree(mutant_root)
        for source in BENCHES[bench]["rtl"]:
            source = source.format(kit=kit)
            (mutant_root / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / source, mutant_root / source)
        original = (ROOT / path).read_text()
        if original.count(text) != 1:
            report.append(("mutant", kit, name, "FAIL", "mutation text not found exactly once"))
            ok = False
            continue
        (mutant_root / path).write_text(original.replace(text, replacement))
        binary = build(bench, kit, mutant_root / "obj", rtl_root=mutant_root)
        if binary is None:
            report.append(("mutant", kit, name, "FAIL", f"does not build, see {mutant_root}/obj/build.log"))
            ok = False
            continue
        arguments = BENCHES[bench]["runs"][0][1]
        log = mutant_root / "run.log"
        if simulate(binary, arguments, log):
            report.append(("mutant", kit, name, "FAIL", "not caught"))
            ok = False
        else:
            report.append(("mutant", kit, name, "caught", ", ".join(failed_checks(log))))
    return ok


def file_list(kit):
    return [ROOT / line.strip() for line in (ROOT / "rtl" / f"{kit}.f").read_text().splitlines() if line.strip()]


def lint(kits, report):
    ok = True
    for kit in kits:
        folder = BUILD / f"lint_{kit}"
        folder.mkdir(parents=True, exist_ok=True)
        sources = [str(path) for path in file_list(kit)]
        models = [str(path) for path in KIT_CELLS[kit] + KIT_MACROS[kit]]
        log = folder / "verilator.log"
        code = run(["verilator", "--lint-only", "-Wall", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
                    *KIT_DEFINES[kit], str(ROOT / "tests/unit/lint.vlt"), "--top-module", "tcm_sova",
                    *sources, *models], log)
        warnings = len(re.findall(r"^%Warning", log.read_text(), re.M))
        report.append(("lint", kit, "verilator -Wall", "pass" if code == 0 and warnings == 0 else "FAIL",
                       f"{warnings} warnings" if warnings else "clean"))
        ok &= code == 0 and warnings == 0

        log = folder / "yosys.log"
        script = "; ".join([f"read_liberty -lib {path}" for path in KIT_LIBERTY[kit]]
                           + [f"read_slang -f {ROOT / 'rtl' / (kit + '.f')} --top tcm_sova",
                              "hierarchy -check -top tcm_sova", "stat"])
        code = run(["yosys", "-p", script], log, cwd=ROOT)
        text = log.read_text(errors="replace")
        warnings = len(re.findall(r"^Warning", text, re.M))
        report.append(("lint", kit, "yosys read_slang", "pass" if code == 0 else "FAIL",
                       f"{warnings} warnings" if warnings else "clean"))
        ok &= code == 0
    return ok


def main():
    parser = argparse.ArgumentParser(description="LLR FIFO, register block and memory wrapper benches")
    parser.add_argument("--kit", choices=["ihp", "sky130", "all"], default="all")
    parser.add_argument("--bench", choices=[*BENCHES, "all"], default="all")
    parser.add_argument("--mutants", action="store_true", help="also check that seeded defects are caught")
    parser.add_argument("--lint", action="store_true", help="also lint the full design for each kit")
    arguments = parser.parse_args()
    kits = ["ihp", "sky130"] if arguments.kit == "all" else [arguments.kit]
    benches = list(BENCHES) if arguments.bench == "all" else [arguments.bench]
    for tool in ["verilator", "yosys"]:
        if shutil.which(tool) is None:
            print(f"{tool} not found")
            return 1

    report = []
    ok = run_benches(kits, benches, report)
    if arguments.mutants:
        ok &= run_mutants(kits, benches, report)
    if arguments.lint:
        ok &= lint(kits, report)

    width = max(len(row[2]) for row in report)
    for bench, kit, label, outcome, detail in report:
        print(f"{bench:7} {kit:7} {label:{width}}  {outcome:17} {detail}")
    print("all results as expected" if ok else "UNEXPECTED RESULTS")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
