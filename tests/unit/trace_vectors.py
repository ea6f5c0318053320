import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BLOCK_STEPS = 64


def parse_dump(path):
    streams = []
    header = {}
    current = None
    step = None
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            found = re.search(r"symbols dropped (\d+)", line)
            if found:
                header["drops"] = int(found.group(1))
            found = re.search(r"UPDATE_DEPTH (\d+)", line)
            if found:
                header["depth"] = int(found.group(1))
            found = re.search(r"DELTA_SCALE (\d+)", line)
            if found:
                header["scale"] = int(found.group(1))
            continue
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "stream":
            current = {"accepted": int(fields[5]), "steps": []}
            streams.append(current)
        elif fields[0] == "step":
            step = {"step": int(fields[1]), "erasure": fields[2] == "erasure"}
            current["steps"].append(step)
        elif fields[0] in ("bm", "se", "pm", "de"):
            step[fields[0]] = [int(value, 16) for value in fields[1:]]
        elif fields[0] == "best":
            step["best"] = int(fields[1])
        elif fields[0] == "rec":
            step["rec"] = int(fields[1], 16)
        elif fields[0] == "llr":
            step["llr"] = int(fields[1], 16)
    return header, streams


def packed(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}X}\n" for word in words))


def convert(name, dump_dir, out_dir, corrupt=None):
    header, streams = parse_dump(dump_dir / f"{name}.dump")
    entries, subsets, meta, trace_order, time_order = [], [], [], [], []
    for stream in streams:
        steps = stream["steps"]
        for step in steps:
            entries.append(packed(step["de"], 8))
            subsets.append(packed(step["se"], 8))
            meta.append(int(step["erasure"]) << 31 | step["best"] << 24 | step["step"])
        records = [(s["step"], s["rec"]) for s in steps if "rec" in s]
        time_order.extend(step << 48 | record for step, record in records)
        blocks = {}
        for step, record in records:
            blocks.setdefault(step // BLOCK_STEPS, []).append((step, record))
        for block in sorted(blocks):
            trace_order.extend(step << 48 | record for step, record in sorted(blocks[block], reverse=True))
    # a wrong delta in every entry of one step must show in that step's record
    if corrupt is not None:
        entries[corrupt] ^= packed([0x08] * 64, 8)

    out_dir.mkdir(parents=True, exist_ok=True)
    write_hex(out_dir / f"{name}.de.hex", entries, 128)
    write_hex(out_dir / f"{name}.se.hex", subsets, 32)
    write_hex(out_dir / f"{name}.meta.hex", meta, 8)
    write_hex(out_dir / f"{name}.trace.hex", trace_order, 16)
    write_hex(out_dir / f"{name}.time.hex", time_order, 16)
    accepted = sum(s["accepted"] for s in streams)
    counts = [len(meta), len(trace_order), accepted, header.get("drops", 0), len(streams),
              header.get("depth", 32)]
    write_hex(out_dir / f"{name}.counts.hex", counts, 8)
    return counts


def model_case(name, depth, out_dir):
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
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "rtl_b" / "vectors")
    parser.add_argument("--corrupt", type=int, help="flip a delta bit in every entry of this dump step")
    parser.add_argument("--depth", type=int, help="run the model at this UPDATE_DEPTH into the output folder")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args(argv)
    for name in args.cases:
        dump_dir = args.dump
        if args.depth is not None:
            dump_dir = model_case(name, args.depth, args.out)
        if not (dump_dir / f"{name}.dump").exists():
            sys.exit(f"missing dump {dump_dir / name}.dump: run python3 model/gen_cases.py first")
        counts = convert(name, dump_dir, args.out, args.corrupt)
        print(f"{name}: dump steps {counts[0]}, records {counts[1]}, accepted steps {counts[2]}, "
              f"symbol drops {counts[3]}, streams {counts[4]}, depth {counts[5]}")


if __name__ == "__main__":
    main()
