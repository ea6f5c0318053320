import argparse
import random
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tcm_sova_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
DUMP_DIR = ROOT / "build" / "model"
AMPLITUDE = 24
PREFIXES = {"tcm_sova": "", "tcm_sova_b": "b_"}      # file prefix of each build's words


@dataclass
class Case:
    name: str
    seed: int
    esn0_db: float                          # None for a noiseless channel
    streams: list                           # (steps, extra symbols) per stream
    delta_scale: int = 2
    depth: int = model.UPDATE_DEPTH
    gaps: bool = False
    stream_gap: int = 3000                  # idle cycles between streams
    restart_sweep: bool = False             # stream i starts 256 + i - 1 idle cycles after stream i - 1
    uniform: bool = False                   # I and Q drawn uniformly, with no signal
    u_cycle: tuple = ()                     # u(k) repeats this sequence, v stays random
    note: str = ""


CASES = [
    Case("workload", 37, 12.5, [(2112, 0)]),
    Case("gaps", 2, 12.5, [(600, 0)], gaps=True,
         note="random gaps of 1 to 200 idle cycles and some of 255, random I/Q on idle cycles"),
    Case("ends", 3, 12.5, [(0, 3), (1, 2), (63, 1), (64, 3), (65, 0), (200, 2)],
         note="streams separated by exactly 3000 idle cycles"),
    Case("scale0", 4, 12.5, [(300, 0)], delta_scale=0),
    Case("scale3", 5, 12.5, [(300, 0)], delta_scale=3),
    Case("clean", 6, None, [(300, 0)]),
    Case("lowsnr", 7, 7.0, [(400, 0)]),
    Case("short_a", 8, 12.5, [(120, 0)]),
    Case("short_b", 9, 12.5, [(120, 0)]),
    Case("noise", 51, None, [(300, 0)], delta_scale=1, uniform=True,
         note="no signal, so metrics grow fast, wrap often and differ by small amounts"),
    Case("cycle", 102, 9.0, [(300, 0)], delta_scale=0, u_cycle=(6, 0, 0, 1, 0),
         note="u(k) repeats 6 0 0 1 0, so every fifth step the path enters (0, 0) from x = 6, then (1, 0)"),
    Case("restart", 11, 12.5, [(1 + (index * 53) % 160, index % 4) for index in range(640)], restart_sweep=True,
         note="stream i starts 256 + i - 1 idle cycles after stream i - 1, so the new stream comes 0 to 638 cycles "
              "after the old one's end is detected"),
]


@dataclass
class Built:
    cycles: list = field(default_factory=list)       # (valid, I, Q)
    junk: list = field(default_factory=list)         # I/Q driven on idle cycles, for the .sym file
    sent: list = field(default_factory=list)         # info words of the accepted steps, all streams
    points: list = field(default_factory=list)
    symbols: list = field(default_factory=list)


# STIMULUS

def gap_lengths(rng, count):
    """Mostly short gaps, some long ones and a few of exactly 255 (one short of ending the stream)."""
    lengths = []
    for index in range(count):
        if index % 12 == 5:
            lengths.append(255)
        elif rng.random() < 0.25:
            lengths.append(rng.randint(11, 200))
        else:
            lengths.append(rng.randint(1, 10))
    return lengths


def build(case):
    info_rng = random.Random(case.seed)
    noise_rng = random.Random(case.seed + 1000)
    gap_rng = random.Random(case.seed + 2000)
    sigma = 0.0 if case.esn0_db is None else model.sigma_for_esn0(case.esn0_db, AMPLITUDE)
    built = Built()

    def idle(count, junk=False):
        for _ in range(count):
            built.cycles.append((0, 0, 0))
            built.junk.append((gap_rng.randrange(-32, 32), gap_rng.randrange(-32, 32)) if junk else (0, 0))

    for index, (steps, extra) in enumerate(case.streams):
        if index:
            idle(model.IDLE_END + index - 1 if case.restart_sweep else case.stream_gap)
        info = model.random_info(steps, info_rng)
        if case.u_cycle:
            info = [word & ~7 | case.u_cycle[k % len(case.u_cycle)] for k, word in enumerate(info)]
        points = model.encode(info) + [info_rng.randrange(8) for _ in range(extra)]
        if case.uniform:
            symbols = [(noise_rng.randrange(-32, 32), noise_rng.randrange(-32, 32)) for _ in points]
        else:
            symbols = model.channel(points, AMPLITUDE, sigma, noise_rng)
        built.sent.extend(info)
        built.points.extend(points[:4 * steps])
        built.symbols.extend(symbols[:4 * steps])

        gap_at = {}
        if case.gaps:
            positions = sorted(gap_rng.sample(range(1, len(symbols)), len(symbols) // 40))
            gap_at = dict(zip(positions, gap_lengths(gap_rng, len(positions))))
        for position, (i, q) in enumerate(symbols):
            idle(gap_at.get(position, 0), junk=True)
            built.cycles.append((1, i, q))
            built.junk.append((0, 0))
    return built


# FILE WRITERS

def header(case, result, variant="tcm_sova"):
    snr = "noiseless" if case.esn0_db is None else f"Es/N0 {case.esn0_db:.1f} dB"
    signal = "uniform I and Q, no signal" if case.uniform else f"{snr}, amplitude {AMPLITUDE}"
    lines = ["// generated by python3 model/gen_cases.py, do not edit"]
    if variant != "tcm_sova":
        lines.append(f"// words of {variant}, symbols in {case.name}.sym")
    lines += [
        f"// case {case.name}: seed {case.seed}, {signal}, "
        f"DELTA_SCALE {case.delta_scale}, UPDATE_DEPTH {case.depth}",
        f"// streams {len(result.streams)}, steps {sum(s.accepted for s in result.streams)}, "
        f"words {len(result.words)}, partner paths cut {result.cuts}, "
        f"symbols dropped {result.symbol_drops}",
    ]
    if case.note:
        lines.append(f"// {case.note}")
    return lines


def sym_lines(built):
    lines = []
    for (valid, i, q), (junk_i, junk_q) in zip(built.cycles, built.junk):
        if not valid:
            i, q = junk_i, junk_q
        lines.append(f"{valid << 12 | (i & 63) << 6 | (q & 63):04X}")
    lines.append("8000")
    return lines


def write_case(case, out_dir, dump_dir=None):
    """Symbols of a case and the words of every build. Returns the stimulus and each build's
    run."""
    built = build(case)
    decoded = model.run(built.cycles, case.delta_scale, case.depth, **model.BUILDS["tcm_sova"])
    head = header(case, decoded)
    (out_dir / f"{case.name}.sym").write_text("\n".join(head + sym_lines(built)) + "\n")

    # the builds share the ACS, so the others only trace again
    results = {}
    for variant, prefix in PREFIXES.items():
        result = decoded
        if variant != "tcm_sova":
            result = model.retrace(decoded, case.depth, **model.BUILDS[variant])
        head = header(case, result, variant)
        name = prefix + case.name
        llr = [f"{1 << 48 | word:013X}" for word, _ in result.words] + ["0" * 13]
        (out_dir / f"{name}.llr").write_text("\n".join(head + llr) + "\n")
        step = [f"{cycle:08X}" for _, cycle in result.words] + ["FFFFFFFF"]
        (out_dir / f"{name}.step").write_text("\n".join(head + step) + "\n")
        if dump_dir is not None:
            write_dump(dump_dir / f"{name}.dump", head, result)
        results[variant] = result
    return built, results


def write_dump(path, head, result):
    with open(path, "w") as out:
        out.write("\n".join(head) + "\n")
        out.write("// per step: bm = 16 subset metrics, se = 16 subset entries {rel, v},\n"
                  "// pm = 64 path metrics of node k+1, de = 64 entries {delta, x} of node k+1,\n"
                  "// best = best state of node k+1; per pass: the groups read at each node,\n"
                  "// newest node first, and the LLR words\n")
        for index, stream in enumerate(result.streams):
            out.write(f"stream {index} first_cycle {stream.first_cycle} steps {stream.accepted}\n")
            for state in stream.steps:
                out.write(f"step {state.step} cycle {stream.step_cycles[state.step]}\n")
                out.write("bm " + " ".join(f"{s.metric:03X}" for s in state.subsets) + "\n")
                out.write("se " + " ".join(f"{s.rel << 5 | s.v:02X}" for s in state.subsets) + "\n")
                out.write("pm " + " ".join(f"{m:03X}" for m in state.pm) + "\n")
                out.write("de " + " ".join(f"{e:02X}" for e in state.entries) + "\n")
                out.write(f"best {state.best:02d}\n")
            for traced in stream.passes:
                out.write(f"pass start {traced.start} first {traced.first} last {traced.last_out} "
                          f"reads {sum(len(groups) for groups in traced.reads)} cuts {traced.cuts}\n")
                out.write("groups " + " ".join("".join(str(g) for g in groups) for groups in traced.reads)
                          + "\n")
                for step, word, _ in traced.words:
                    out.write(f"llr {step} {word:012X}\n")


# SUMMARY

def bit_errors(a_words, b_words):
    return sum(bin(a ^ b).count("1") for a, b in zip(a_words, b_words))


def most_reads(result):
    """Most group reads that one pass wants."""
    return max((sum(len(groups) for groups in traced.wanted)
                for stream in result.streams for traced in stream.passes), default=0)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--dump", type=Path, default=DUMP_DIR)
    parser.add_argument("--no-dump", action="store_true")
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args(argv)

    args.out.mkdir(parents=True, exist_ok=True)
    dump_dir = None if args.no_dump else args.dump
    if dump_dir is not None:
        dump_dir.mkdir(parents=True, exist_ok=True)

    for case in CASES:
        if args.cases and case.name not in args.cases:
            continue
        start = time.time()
        built, results = write_case(case, args.out, dump_dir)
        result, derived = results["tcm_sova"], results["tcm_sova_b"]
        channel_errors = bit_errors(built.points, model.hard_points(built.symbols))
        decoded_errors = bit_errors(built.sent, result.hard)
        for each in results.values():
            assert len(each.hard) == len(built.sent)
            assert each.hard == result.hard, "the builds give different hard bits"
            if case.name == "clean":
                assert each.hard == built.sent, "noiseless case does not decode to the sent bits"
                signs = [sum((value < 0) << i for i, value in enumerate(model.llr_values(word)))
                         for word, _ in each.words]
                assert signs == built.sent, "noiseless case gives an LLR of the wrong sign or 0"
        if not args.quiet:
            print(f"{case.name:9s} steps {len(built.sent):5d}  words {len(result.words):5d}  "
                  f"cuts {result.cuts:4d}  b cuts {derived.cuts}  "
                  f"reads a pass wants {most_reads(derived):3d}  "
                  f"channel bit errors {channel_errors:4d}  decoded bit errors {decoded_errors:4d}  "
                  f"lines {len(built.cycles) + 1:6d}  {time.time() - start:5.1f} s")


if __name__ == "__main__":
    main()
