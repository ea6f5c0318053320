import filecmp
import functools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import gen_cases
import noise_streams
import tcm_sova_model as model


def random_symbol(rng):
    # favour the clipping rails, where the metric ranges are widest
    def value():
        return rng.choice([-32, 31, rng.randrange(-32, 32), rng.randrange(-32, 32)])
    return value(), value()


# TRELLIS

def test_branches_leaving_a_state_have_distinct_subset_bits():
    for b in range(8):
        for x in range(8):
            low_bits = {model.subset_index(a, b, x) & 7 for a in range(8)}
            assert len(low_bits) == 8, f"state ({b}, {x})"


def test_branches_entering_a_state_have_distinct_subset_bits():
    for a in range(8):
        for b in range(8):
            low_bits = {model.subset_index(a, b, x) & 7 for x in range(8)}
            assert len(low_bits) == 8, f"state ({a}, {b})"


def test_encoder_follows_the_trellis():
    rng = random.Random(1)
    info = model.random_info(200, rng)
    points = model.encode(info)
    history = [0, 0] + [word & 7 for word in info]
    for k, word in enumerate(info):
        a, b, x = history[k + 2], history[k + 1], history[k]
        c = model.subset_index(a, b, x)
        step_points = points[4 * k:4 * k + 4]
        assert [p & 1 for p in step_points] == [(c >> j) & 1 for j in range(4)]
        assert step_points == model.symbol_points(c, word >> 3)


def test_pair_parity_is_equal_in_both_pairs():
    for c in range(16):
        for v in range(32):
            p = model.symbol_points(c, v)
            b1 = [(point >> 1) & 1 for point in p]
            assert b1[0] ^ b1[1] == b1[2] ^ b1[3]
            assert len({tuple(model.symbol_points(c, w)) for w in range(32)}) == 32


# BEST PARALLEL TRANSITION

def brute_force(four_symbols, c):
    metrics = [model.point_metrics(i, q) for i, q in four_symbols]
    return [sum(metrics[j][p] for j, p in enumerate(model.symbol_points(c, v))) for v in range(32)]


def test_best_parallel_transition_against_brute_force():
    rng = random.Random(2)
    checked = 0
    for _ in range(400):
        four_symbols = [random_symbol(rng) for _ in range(4)]
        for c, result in enumerate(model.subset_metrics(four_symbols)):
            totals = brute_force(four_symbols, c)
            ordered = sorted(totals)
            assert result.metric == ordered[0]
            assert result.second == ordered[1]
            assert totals[result.v] == ordered[0]
            assert result.rel == min(7, (ordered[1] - ordered[0]) >> 3)
            assert 0 <= result.metric <= 320
            checked += 1
    assert checked == 400 * 16


def test_point_metric_range():
    # the corners (-32, -32), (-32, 31) and (31, -32) reach a correlation of 315 or 320, so 0 occurs
    values = {m for i in range(-32, 32) for q in range(-32, 32) for m in model.point_metrics(i, q)}
    assert min(values) == 0 and max(values) == 80
    assert model.point_metrics(-32, -32)[5] == 0 and model.point_metrics(31, 31)[1] == 1


# PATH METRICS

def test_modulo_comparison_matches_integer_order():
    rng = random.Random(3)
    for _ in range(20000):
        p = rng.randrange(100000)
        d = rng.randrange(-2047, 2048)
        r = p + d
        assert model.no_worse(p % 4096, r % 4096) == (p <= r)


def reference_acs(pm, bm):
    """Unwrapped integer metrics, same tournament and tie rule."""
    new_pm, decisions = [], []
    for s in range(64):
        a, b = s >> 3, s & 7
        m = [pm[8 * b + x] + bm[model.SUBSET_OF[a][b][x]] for x in range(8)]

        def pick(i, j):
            return i if m[i] <= m[j] else j
        winner = pick(pick(pick(0, 1), pick(2, 3)), pick(pick(4, 5), pick(6, 7)))
        new_pm.append(m[winner])
        decisions.append(winner)
    return new_pm, decisions


@pytest.mark.parametrize("esn0_db, amplitude, seed", [(3.0, 24, 4), (7.0, 31, 5), (12.0, 24, 6),
                                                      (None, 31, 7), (0.0, 12, 8)])
def test_path_metric_spread_and_wrap(esn0_db, amplitude, seed):
    rng = random.Random(seed)
    info = model.random_info(700, rng)
    symbols = model.noisy_stream(info, esn0_db, amplitude, seed)
    result = model.decode_stream(symbols)
    pm = [0] + [model.PM_START] * 63
    wrapped = False
    for state in result.steps:
        subsets = state.subsets
        pm, decisions = reference_acs(pm, [s.metric for s in subsets])
        assert state.pm == [m % 4096 for m in pm], f"step {state.step}"
        assert [e & 7 for e in state.entries] == decisions, f"step {state.step}"
        assert max(pm) - min(pm) <= 640, f"step {state.step}"
        assert model.pm_spread(state.pm) == max(pm) - min(pm) < 2048
        assert pm[state.best] == min(pm) and pm.index(min(pm)) == state.best
        wrapped |= max(pm) >= 4096
    assert wrapped, "stream too short to wrap the path metrics"


# DECODING

@pytest.mark.parametrize("steps", [1, 63, 64, 65, 200, 333])
def test_noiseless_stream_decodes_to_the_sent_bits(steps):
    rng = random.Random(steps)
    info = model.random_info(steps, rng)
    symbols = model.noisy_stream(info, None, 24, steps)
    cycles = [(1, i, q) for i, q in symbols] + [(0, 0, 0)] * 3 + [(1, 5, 5)] * 2
    result = model.run(cycles)
    assert result.hard == info
    assert [cycle for _, cycle in result.words] == [4 * k for k in range(steps)]
    assert result.symbol_drops == 2


def test_stream_right_after_another_is_decoded():
    rng = random.Random(10)
    first, second = model.random_info(70, rng), model.random_info(30, rng)
    symbols = model.noisy_stream(first, None, 24, 10) + model.noisy_stream(second, None, 24, 11)
    cycles = ([(1, i, q) for i, q in symbols[:280]] + [(0, 0, 0)] * model.IDLE_END
              + [(1, i, q) for i, q in symbols[280:]])
    result = model.run(cycles)
    assert len(result.streams) == 2 and result.hard == first + second
    assert result.symbol_drops == 0


def test_idle_run_of_255_keeps_the_stream():
    rng = random.Random(9)
    info = model.random_info(10, rng)
    symbols = model.noisy_stream(info, None, 24, 9)
    cycles = [(1, i, q) for i, q in symbols[:6]] + [(0, 0, 0)] * 255 + [(1, i, q) for i, q in symbols[6:]]
    result = model.run(cycles)
    assert len(result.streams) == 1 and result.hard == info
    assert result.words[2][1] == 8 + 255


# TRACE PASSES

def test_passes_of_a_stream():
    lag = model.trace_lag(24)
    assert lag == 95
    assert model.stream_passes(0) == [(1, 0, 0, 0)]
    assert model.stream_passes(94) == [(95, 0, 94, 94)]
    assert model.stream_passes(95) == [(96, 0, 63, 86), (96, 64, 95, 95)]
    assert model.stream_passes(158) == [(96, 0, 63, 86), (159, 64, 158, 158)]
    assert model.stream_passes(159) == [(96, 0, 63, 86), (160, 64, 127, 150), (160, 128, 159, 159)]
    for last in range(0, 400):
        passes = model.stream_passes(last)
        steps = [k for _, first, last_out, _ in passes for k in range(first, last_out + 1)]
        assert steps == list(range(last + 1))
        assert passes[-1][0] == last + 1 and passes[-1][3] == last
        assert passes[-1][2] - passes[-1][1] < lag


def decoded_streams(name, budget):
    case = next(case for case in gen_cases.CASES if case.name == name)
    return model.run(gen_cases.build(case).cycles, case.delta_scale, case.depth, budget)


@pytest.mark.parametrize("name", ["workload", "lowsnr", "noise", "cycle", "ends"])
def test_reads_keep_the_budget(name):
    for stream in decoded_streams(name, model.READ_BUDGET).streams:
        for traced in stream.passes:
            assert len(traced.reads) == traced.start - traced.first
            assert sum(len(groups) for groups in traced.reads) <= model.READ_BUDGET
            for groups in traced.reads:
                assert 1 <= len(groups) <= 4 and len(set(groups)) == len(groups)
                assert groups[1:] == sorted(groups[1:])


@pytest.mark.parametrize("name", ["lowsnr", "noise", "cycle"])
def test_cut_paths_only_lower_reliabilities(name):
    budgeted = decoded_streams(name, model.READ_BUDGET)
    free = decoded_streams(name, None)
    assert budgeted.cuts > 0 and free.cuts == 0
    assert budgeted.hard == free.hard
    for (word, _), (free_word, _) in zip(budgeted.words, free.words):
        for value, free_value in zip(model.llr_values(word), model.llr_values(free_word)):
            assert abs(value) <= abs(free_value)
            assert value * free_value >= 0


def test_zero_reliability_gives_zero_llr():
    assert model.llr_word(0xFF, [0] * 8) == 0
    assert model.llr_values(model.llr_word(0xA5, [31] * 8)) == [-31, 31, -31, 31, 31, -31, 31, -31]


# UPDATE RULE AGAINST THE REFERENCE

def decode_for_reference(case, budget=model.READ_BUDGET):
    built = gen_cases.build(case)
    specified = [word for word, _ in model.run(built.cycles, case.delta_scale, case.depth, budget).words]
    reference = []
    for stream in model.split_streams(built.cycles):
        accepted = len(stream) // 4
        pm = [0] + [model.PM_START] * (model.STATES - 1)
        entries, subsets, best = [], [], []
        for k in range(accepted):
            step_subsets = model.subset_metrics([(i, q) for _, i, q in stream[4 * k:4 * k + 4]])
            pm, step_entries = model.acs_step(pm, [s.metric for s in step_subsets], case.delta_scale)
            entries.append(step_entries)
            subsets.append(step_subsets)
            best.append(model.best_state(pm))
        reference += model.reference_words(entries, subsets, best, case.depth)
    return specified, reference


def test_update_rule_without_budget_equals_the_reference():
    for case in gen_cases.CASES:
        if case.name == "restart":
            continue
        specified, reference = decode_for_reference(case, budget=None)
        assert specified == reference, case.name


CUT_BY_BUDGET = pytest.mark.xfail(strict=True, reason="listed miss: the read budget cuts partner paths at Es/N0 7 dB and with no signal")


@pytest.mark.parametrize("name", [pytest.param("lowsnr", marks=CUT_BY_BUDGET),
                                  pytest.param("noise", marks=CUT_BY_BUDGET), "workload"])
def test_update_rule_matches_the_reference(name):
    case = next(case for case in gen_cases.CASES if case.name == name)
    specified, reference = decode_for_reference(case)
    assert len(specified) == len(reference)
    differing = [k for k, (a, b) in enumerate(zip(specified, reference)) if a != b]
    assert not differing, f"{len(differing)} of {len(reference)} words differ, first at step {differing[0]}"


def test_reference_agrees_where_partner_paths_merge_early():
    # a clean stream merges every partner path at node k - 2, where the two rules agree
    case = next(case for case in gen_cases.CASES if case.name == "clean")
    specified, reference = decode_for_reference(case)
    assert specified == reference


# DERIVATIVE tcm_sova_b

DERIVATIVE = model.BUILDS["tcm_sova_b"]
BLOCK_CYCLES = 4 * model.BLOCK_STEPS
PASS_NODES = model.trace_lag(model.UPDATE_DEPTH) + 1
PASS_READ_BOUND = 4 * PASS_NODES


@functools.lru_cache(maxsize=None)
def derivative_case(name):
    case = next(case for case in gen_cases.CASES if case.name == name)
    return model.run(gen_cases.build(case).cycles, case.delta_scale, case.depth, **DERIVATIVE)


def reference_of(streams, depth=model.UPDATE_DEPTH):
    words = []
    for stream in streams:
        words += model.reference_words([s.entries for s in stream.steps], [s.subsets for s in stream.steps],
                                       [s.best for s in stream.steps], depth)
    return words


def check_derivative_passes(streams):
    """Every pass of tcm_sova_b follows every path within its schedule. Returns the most group
    reads that one pass wants."""
    most = 0
    for stream in streams:
        assert stream.cuts == 0
        for traced in stream.passes:
            nodes = traced.start - traced.first
            assert traced.cuts == 0
            assert traced.reads == traced.wanted and len(traced.wanted) == nodes
            assert len(traced.schedule) == nodes
            for node, (groups, cycles) in enumerate(zip(traced.wanted, traced.schedule)):
                where = f"pass from node {traced.start}, node {traced.start - node}"
                for bank in range(2):
                    assert sum(model.bank_of(g) == bank for g in groups) <= 2, where
                issued = [(bank, g) for pair in cycles for bank, g in enumerate(pair) if g is not None]
                assert all(model.bank_of(g) == bank for bank, g in issued), where
                assert sorted(g for _, g in issued) == sorted(groups), where
                survivor = groups[0]
                assert cycles[0][model.bank_of(survivor)] == survivor, where
                other = [g for g in groups if model.bank_of(g) != model.bank_of(survivor)]
                if other:
                    assert cycles[0][1 - model.bank_of(survivor)] == min(other), where
            issue = sum(len(cycles) for cycles in traced.schedule)
            assert issue == model.issue_cycles(nodes) <= BLOCK_CYCLES
            wanted = sum(len(groups) for groups in traced.wanted)
            assert wanted <= PASS_READ_BOUND
            most = max(most, wanted)
    return most


CASE_NAMES = [case.name for case in gen_cases.CASES]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_derivative_words_equal_the_reference(name):
    decoded = derivative_case(name)
    reference = reference_of(decoded.streams)
    words = [word for word, _ in decoded.words]
    assert len(words) == len(reference)
    differing = [k for k, (a, b) in enumerate(zip(words, reference)) if a != b]
    assert not differing, f"{len(differing)} of {len(reference)} words differ, first at word {differing[0]}"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_derivative_follows_every_path(name):
    most = check_derivative_passes(derivative_case(name).streams)
    print(f"{name}: a pass of tcm_sova_b wants up to {most} group reads")


def test_most_reads_a_pass_wants():
    most = {name: check_derivative_passes(derivative_case(name).streams)
            for name in ("workload", "gaps", "lowsnr", "noise")}
    assert most == {"workload": 211, "gaps": 199, "lowsnr": 321, "noise": 321}


def no_signal(seed, steps):
    return noise_streams.symbols(seed, steps)


def low_snr(seed, steps):
    return model.noisy_stream(model.random_info(steps, random.Random(seed)), 7.0, 24, seed)


@pytest.mark.parametrize("channel", [no_signal, low_snr])
@pytest.mark.parametrize("seed", [61, 180, 1001, 1002, 1003, 1004, 1005, 1006])
def test_derivative_on_random_streams(channel, seed):
    result = model.decode_stream(channel(seed, 1000), **DERIVATIVE)
    most = check_derivative_passes([result])
    print(f"{channel.__name__} seed {seed}: a pass of tcm_sova_b wants up to {most} group reads")
    assert [word for _, word, _ in result.words] == reference_of([result])


def test_derivative_pass_fits_a_block():
    assert model.issue_cycles(PASS_NODES) == 192 <= BLOCK_CYCLES
    for last in range(400):
        for start, first, _, _ in model.stream_passes(last):
            assert start - first <= PASS_NODES
            assert model.issue_cycles(start - first) <= BLOCK_CYCLES


def test_cut_in_the_derivative_raises():
    with pytest.raises(model.ScheduleError, match="cut"):
        model.retrace(derivative_case("lowsnr"), budget=model.READ_BUDGET, banks=2)


def test_third_group_in_a_bank_raises(monkeypatch):
    monkeypatch.setattr(model, "bank_of", lambda group: 0)
    with pytest.raises(model.ScheduleError, match="bank 0"):
        model.retrace(derivative_case("lowsnr"), **DERIVATIVE)


# BENCH CONSTANTS

def test_bench_noise_stream_figures_are_the_models():
    import re
    import noise_streams
    bench = (ROOT / "tb" / "tcm_sova_tb.sv").read_text()
    calls = re.findall(r"run_noise_stream\((\d+), (\d+), 32'h([0-9A-F_]+)\);", bench)
    assert len(calls) == 2
    for seed, cuts, crc in calls:
        count, model_cuts, model_crc = noise_streams.expected(int(seed))
        assert count == noise_streams.STEPS
        assert (int(cuts), int(crc.replace("_", ""), 16)) == (model_cuts, model_crc), f"seed {seed}"


# COMMITTED VECTORS

def test_committed_cases_match_the_generator(tmp_path):
    gen_cases.main(["--out", str(tmp_path), "--no-dump", "--quiet"])
    names = [case.name for case in gen_cases.CASES]
    assert len(names) == 12
    files = [f"{name}.sym" for name in names]
    files += [f"{prefix}{name}.{suffix}" for prefix in gen_cases.PREFIXES.values() for name in names
              for suffix in ("llr", "step")]
    assert sorted(path.name for path in tmp_path.iterdir()) == sorted(files)
    assert sorted(path.name for path in (ROOT / "tests" / "cases").iterdir()) == sorted(files)
    for name in files:
        committed = ROOT / "tests" / "cases" / name
        assert filecmp.cmp(committed, tmp_path / name, shallow=False), \
            f"{committed.name} differs from the generator output"
