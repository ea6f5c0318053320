import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BLOCK_STEPS = 64
PREFIXES = {1: "", 2: "b_"}                # dump and case file prefix of each build

sys.path.insert(0, str(ROOT / "model"))
import tcm_sova_model as model  # noqa: E402


def parse_dump(path):
    """Steps and passes of a model dump, stream by stream."""
    header = {}
    streams = []
    current = None
    step = None
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            for key, pattern in (("depth", r"UPDATE_DEPTH (\d+)"), ("scale", r"DELTA_SCALE (\d+)"),
                                 ("cuts", r"partner paths cut (\d+)")):
                found = re.search(pattern, line)
                if found:
                    header[key] = int(found.group(1))
            continue
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "stream":
            current = {"steps": [], "passes": []}
            streams.append(current)
        elif fields[0] == "step":
            step = {"step": int(fields[1])}
            current["steps"].append(step)
        elif fields[0] in ("se", "de"):
            step[fields[0]] = [int(value, 16) for value in fields[1:]]
        elif fields[0] == "best":
            step["best"] = int(fields[1])
        elif fields[0] == "pass":
            values = dict(zip(fields[1::2], (int(v) for v in fields[2::2])))
            current["passes"].append({"start": values["start"], "first": values["first"], "last": values["last"],
                                      "reads": values["reads"], "cuts": values["cuts"], "groups": [],
                                      "words": []})
        elif fields[0] == "groups":
            current["passes"][-1]["groups"] = [[int(g) for g in node] for node in fields[1:]]
        elif fields[0] == "llr":
            current["passes"][-1]["words"].append((int(fields[1]), int(fields[2], 16)))
    return header, streams


def packed(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}X}\n" for word in words))


def bank_reads(node, groups):
    """The two read cycles of a node with two banks, each {node, cycle, read and word bit of bank 0 and 1}."""
    entries = []
    for cycle, pair in enumerate(model.node_schedule(node, groups)):
        entry = node << 5 | cycle << 4
        for bank, group in enumerate(pair):
            if group is not None:
                entry |= (2 | group & 1) << (2 - 2 * bank)
        entries.append(entry)
    return entries


def convert(name, dump_dir, out_dir, corrupt=None, banks=1):
    """Global step k of the case sits at ring position k mod 256, as the array writes it."""
    header, streams = parse_dump(dump_dir / f"{PREFIXES[banks]}{name}.dump")
    steps, passes, reads, words = [], [], [], []
    base = 0
    slot = 0
    for stream in streams:
        for state in stream["steps"]:
            steps.append(state["best"] << 640 | packed(state["se"], 8) << 512 | packed(state["de"], 8))
        last_step = len(stream["steps"]) - 1
        for traced in stream["passes"]:
            start = base + traced["start"]
            first = base + traced["first"]
            last_pass = traced["last"] == last_step
            nodes = traced["start"] - traced["first"]
            best = stream["steps"][traced["start"] - 1]["best"]
            blocks = 2 if traced["last"] - traced["first"] >= BLOCK_STEPS else 1
            passes.append(start << 73 | first << 49 | traced["cuts"] << 41 | len(reads) << 17 | best << 11
                          | slot << 8 | int(last_pass) << 7 | nodes)
            for depth, groups in enumerate(traced["groups"]):
                node = start - depth
                if banks == 2:
                    reads.extend(bank_reads(node, groups))
                    continue
                for group in groups:
                    reads.append(node << 2 | group)
            for step, word in traced["words"]:
                words.append((base + step) << 48 | word)
            slot = (slot + blocks) % 8
        base += len(stream["steps"])
    if corrupt is not None:
        steps[corrupt] ^= packed([0x08] * 64, 8)

    out_dir.mkdir(parents=True, exist_ok=True)
    write_hex(out_dir / f"{name}.steps.hex", steps, 162)
    write_hex(out_dir / f"{name}.passes.hex", passes, 24)
    write_hex(out_dir / f"{name}.reads.hex", reads, 6)
    write_hex(out_dir / f"{name}.words.hex", words, 16)
    counts = [len(steps), len(passes), len(reads), len(words), header.get("depth", 0), header.get("cuts", 0), banks]
    write_hex(out_dir / f"{name}.counts.hex", counts, 8)
    return counts


def model_case(name, depth, out_dir):
    """Run the model on a case at another UPDATE_DEPTH, with its case files and dump in the output folder."""
    sys.path.insert(0, str(ROOT / "model"))
    import dataclasses
    import gen_cases
    case = next((c for c in gen_cases.CASES if c.name == name), None)
    if case is None:
        sys.exit(f"no case {name} in the generator")
    case_dir = out_dir / "cases"
    dump_dir = out_dir / "dump"
    case_dir.mkdir(parents=True, exist_ok=True)
    dump_dir.mkdir(parents=True, exist_ok=True)
    gen_cases.write_case(dataclasses.replace(case, depth=depth), case_dir, dump_dir)
    return dump_dir


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", type=Path, default=ROOT / "build" / "model")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--corrupt", type=int, help="flip a delta bit in every entry of this global step")
    parser.add_argument("--depth", type=int, help="run the model at this UPDATE_DEPTH into the output folder")
    parser.add_argument("--banks", type=int, choices=(1, 2), default=1,
                        help="decision memory banks of the build: 2 for the words and reads of tcm_sova_b")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args(argv)
    for name in args.cases:
        dump_dir = args.dump
        if args.depth is not None:
            dump_dir = model_case(name, args.depth, args.out)
        dump = dump_dir / f"{PREFIXES[args.banks]}{name}.dump"
        if not dump.exists():
            sys.exit(f"missing dump {dump}: run python3 model/gen_cases.py first")
        counts = convert(name, dump_dir, args.out, args.corrupt, args.banks)
        reads = "read cycles" if args.banks == 2 else "group reads"
        print(f"{name}: steps {counts[0]}, passes {counts[1]}, {reads} {counts[2]}, words {counts[3]}, "
              f"depth {counts[4]}, cuts {counts[5]}, banks {counts[6]}")


if __name__ == "__main__":
    main()
