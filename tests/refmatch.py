#!/usr/bin/env python3
import argparse
import difflib
import pathlib
import re
import sys
import tempfile

WORD_DIGITS = 12
FIELDS = 8


class CaptureError(Exception):
    pass


# READING
def read_expected(path):
    """Words of a case's .llr file: a leading 1 nibble, 48 bits, and an all-zero end line."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise CaptureError(f"{path} is missing")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        value = int(line, 16)
        if value == 0:
            return words
        if value >> 48 != 1:
            raise CaptureError(f"{path}:{number} is not a word line")
        words.append(f"{value & (1 << 48) - 1:012x}")
    raise CaptureError(f"{path} has no end line")


def read_capture(path):
    """Words written by the capture bench, one 12-digit word a line; x and z digits are kept."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise CaptureError(f"{path} is missing")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        word = line.strip().lower()
        if len(word) != WORD_DIGITS or not re.fullmatch(r"[0-9a-fxz]+", word):
            raise CaptureError(f"{path}:{number} is not a 48-bit word: {line!r}")
        words.append(word)
    if not words:
        raise CaptureError(f"{path} holds no words")
    return words


# COMPARISON
def fields(word):
    """The eight 6-bit LLRs of a word, information bit 0 first, or None where a digit is unknown."""
    if re.search(r"[xz]", word):
        return None
    value = int(word, 16)
    result = []
    for index in range(FIELDS):
        llr = value >> (6 * index) & 0x3F
        result.append(llr - 64 if llr & 0x20 else llr)
    return result


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return None


def compare_pair(left_name, left, right_name, right):
    index = first_difference(left, right)
    if index is None and len(left) == len(right):
        print(f"refmatch: {left_name} = {right_name}, {len(left)} words bit for bit")
        return True
    if index is None:
        shorter = left_name if len(left) < len(right) else right_name
        print(f"refmatch: MISMATCH {left_name} against {right_name}: {shorter} ends after "
              f"{min(len(left), len(right))} words, the other has {max(len(left), len(right))}")
        return False
    a, b = left[index], right[index]
    print(f"refmatch: MISMATCH {left_name} against {right_name}: first difference at word {index} "
          f"of {len(left)} and {len(right)}")
    print(f"refmatch:   {left_name:<8} {a}")
    print(f"refmatch:   {right_name:<8} {b}")
    a_fields, b_fields = fields(a), fields(b)
    if a_fields and b_fields:
        changed = [f"bit {i}: {x} / {y}" for i, (x, y) in enumerate(zip(a_fields, b_fields)) if x != y]
        print(f"refmatch:   LLRs that differ ({left_name} / {right_name}): {', '.join(changed)}")
    later = sum(1 for x, y in zip(left[index:], right[index:]) if x != y)
    print(f"refmatch:   {later} of the compared words differ")
    return False


def label(path):
    return pathlib.Path(path).stem


def compare(expected_path, capture_paths):
    """Every capture against every other and against the expected words; True when all match."""
    good = True
    expected = None
    try:
        expected = read_expected(expected_path)
        print(f"refmatch: expected {len(expected):>6} words  {expected_path}")
    except CaptureError as error:
        print(f"refmatch: FAIL {error}")
        good = False
    captures = []
    for path in capture_paths:
        try:
            words = read_capture(path)
            print(f"refmatch: {label(path):<8} {len(words):>6} words  {path}")
            captures.append((label(path), words))
        except CaptureError as error:
            print(f"refmatch: FAIL {error}")
            good = False
    for number, (name, words) in enumerate(captures):
        for other_name, other_words in captures[number + 1:]:
            good &= compare_pair(name, words, other_name, other_words)
    if expected is not None:
        for name, words in captures:
            good &= compare_pair(name, words, "expected", expected)
    return good


# FILE LISTS
def listed(path):
    names = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        names.extend(word for word in line.split() if not word.startswith(("+", "-")))
    return names


def kit_folder(path):
    """rtl/KIT/ of a file list rtl/KIT.f"""
    path = pathlib.Path(path)
    return f"{path.parent.as_posix()}/{path.stem}/"


def check_lists(left_path, right_path, left_kit=None, right_kit=None):
    """The two builds read the same files in the same order, apart from their own kit folders,
    which hold the same file names."""
    left, right = listed(left_path), listed(right_path)
    left_kit = left_kit or kit_folder(left_path)
    right_kit = right_kit or kit_folder(right_path)
    print(f"wrapper-list: {left_path} ({len(left)} files) and {right_path} ({len(right)} files)")
    width = max(len(name) for name in left + right)
    for number in range(max(len(left), len(right))):
        a = left[number] if number < len(left) else "-"
        b = right[number] if number < len(right) else "-"
        print(f"  {a:<{width}}  {'' if a == b else '|'} {b}")
    print("wrapper-list: diff")
    for line in difflib.unified_diff(left, right, str(left_path), str(right_path), n=0, lineterm=""):
        print(f"  {line}")

    good = True
    for name in left + right:
        if not pathlib.Path(name).is_file():
            print(f"wrapper-list: FAIL {name} is missing")
            good = False
    left_rest = [name for name in left if not name.startswith(left_kit)]
    right_rest = [name for name in right if not name.startswith(right_kit)]
    if left_rest != right_rest:
        print(f"wrapper-list: FAIL the lists differ outside {left_kit} and {right_kit}")
        good = False
    left_own = sorted(name[len(left_kit):] for name in left if name.startswith(left_kit))
    right_own = sorted(name[len(right_kit):] for name in right if name.startswith(right_kit))
    if left_own != right_own:
        print(f"wrapper-list: FAIL {left_kit} and {right_kit} hold different names: {left_own} and {right_own}")
        good = False
    if not left_own:
        print(f"wrapper-list: FAIL no file of {left_kit} or {right_kit} is listed")
        good = False
    if good:
        print(f"wrapper-list: {len(left_rest)} files shared, {len(left_own)} differ only as "
              f"{left_kit}* against {right_kit}*: {' '.join(left_own)}")
    return good


# FAULTS
def stuck(netlist, instance, output):
    """Copy a netlist with the D pin of one register tied to 0."""
    text = pathlib.Path(netlist).read_text()
    start = text.find(f"\\{instance} ")
    if start < 0:
        sys.exit(f"refmatch.py: no instance {instance} in {netlist}")
    end = text.index(");", start)
    block, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", ".D(1'b0)", text[start:end], count=1)
    if count != 1:
        sys.exit(f"refmatch.py: {instance} in {netlist} has no D pin")
    pathlib.Path(output).write_text(text[:start] + block + text[end:])
    print(f"refmatch: {output} is {netlist} with the D pin of {instance} tied to 0")


def selftest(expected_path, capture_path, left_list, right_list):
    """The comparison and the list check must each fail on a broken input."""
    words = read_capture(capture_path)
    cases = {}
    flipped = list(words)
    flipped[len(words) // 2] = f"{int(flipped[len(words) // 2], 16) ^ 1 << 17:012x}"
    cases["flipped bit"] = flipped
    cases["short capture"] = words[:-1]
    cases["unknown digit"] = words[:3] + ["x" * WORD_DIGITS] + words[4:]
    cases["empty capture"] = []
    good = True
    with tempfile.TemporaryDirectory() as folder:
        good_path = pathlib.Path(folder) / "good.llr"
        good_path.write_text("\n".join(words) + "\n")
        for case, bad_words in cases.items():
            bad_path = pathlib.Path(folder) / "bad.llr"
            bad_path.write_text("".join(f"{word}\n" for word in bad_words))
            print(f"selftest: {case}")
            if compare(expected_path, [good_path, bad_path]):
                print(f"selftest: FAIL the comparison passed a {case}")
                good = False
        print("selftest: missing capture")
        if compare(expected_path, [good_path, pathlib.Path(folder) / "missing.llr"]):
            print("selftest: FAIL the comparison passed a missing capture")
            good = False

        # a list that reads one more shared file
        shared = [name for name in listed(right_list) if not name.startswith(kit_folder(right_list))]
        extra = pathlib.Path(folder) / pathlib.Path(right_list).name
        extra.write_text("\n".join(listed(right_list) + [shared[0]]) + "\n")
        print("selftest: file list with an extra shared file")
        if check_lists(left_list, extra, right_kit=kit_folder(right_list)):
            print("selftest: FAIL the list check passed an extra shared file")
            good = False
    return good


def main():
    parser = argparse.ArgumentParser(description="Gate-level LLR match")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="compare captures with each other and the expected words")
    command.add_argument("--expected", required=True)
    command.add_argument("captures", nargs="+")
    command = commands.add_parser("lists", help="compare the file lists of two kits")
    command.add_argument("left")
    command.add_argument("right")
    command = commands.add_parser("stuck", help="tie the D pin of one register to 0")
    command.add_argument("netlist")
    command.add_argument("instance")
    command.add_argument("output")
    command = commands.add_parser("selftest", help="break a capture and a file list; both checks must fail")
    command.add_argument("--expected", required=True)
    command.add_argument("capture")
    command.add_argument("left")
    command.add_argument("right")
    args = parser.parse_args()

    if args.command == "compare":
        good = compare(args.expected, args.captures)
        print("refmatch: PASS" if good else "refmatch: FAIL")
    elif args.command == "lists":
        good = check_lists(args.left, args.right)
    elif args.command == "stuck":
        stuck(args.netlist, args.instance, args.output)
        good = True
    else:
        good = selftest(args.expected, args.capture, args.left, args.right)
        print("selftest: every broken input failed" if good else "selftest: FAIL")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
