import math
import random
from dataclasses import dataclass, field

STATES = 64
SUBSETS = 16
PM_MOD = 4096
PM_HALF = 2048
PM_START = 384                 # metric of every state but 0 at node 0
BLOCK_STEPS = 64
IDLE_END = 256                 # idle cycles that end a stream
UPDATE_DEPTH = 24
READ_BUDGET = 224              # group reads of one trace pass
NODE_CYCLES = 2                # read cycles of a node in tcm_sova_b
DELTA_SCALE = 2

# tcm_sova_b splits each decision memory in two banks by a[2] and follows every partner path
BUILDS = {
    "tcm_sova": {"budget": READ_BUDGET, "banks": 1},
    "tcm_sova_b": {"budget": None, "banks": 2},
}

POINT_X = (7, 5, 0, -5, -7, -5, 0, 5)
POINT_Y = (0, 5, 7, 5, 0, -5, -7, -5)


# ENCODER AND MAPPER

def bit(value, index):
    return (value >> index) & 1


def subset_bits(a, b, x):
    c0 = bit(a, 2) ^ bit(b, 1) ^ bit(b, 2) ^ bit(x, 0) ^ bit(x, 1)
    c1 = bit(a, 0) ^ bit(a, 2) ^ bit(b, 0) ^ bit(b, 1) ^ bit(b, 2) ^ bit(x, 0)
    c2 = bit(a, 1) ^ bit(b, 1) ^ bit(x, 2)
    c3 = bit(a, 0) ^ bit(b, 1) ^ bit(x, 0) ^ bit(x, 2)
    return c0, c1, c2, c3


def subset_index(a, b, x):
    c0, c1, c2, c3 = subset_bits(a, b, x)
    return c0 | c1 << 1 | c2 << 2 | c3 << 3


SUBSET_OF = [[[subset_index(a, b, x) for x in range(8)] for b in range(8)] for a in range(8)]


def symbol_points(c, v):
    v0, v1, v2, v3, v4 = (bit(v, i) for i in range(5))
    upper = ((v0, v3), (v1, v3), (v2, v4), (v0 ^ v1 ^ v2, v4))
    return [bit(c, j) | b1 << 1 | b2 << 2 for j, (b1, b2) in enumerate(upper)]


def encode(info):
    """Map a list of 8-bit step words (u in [2:0], v in [7:3]) to 8PSK points, four per step."""
    points = []
    a_prev, b_prev = 0, 0
    for word in info:
        u, v = word & 7, word >> 3
        c = SUBSET_OF[u][a_prev][b_prev]
        points.extend(symbol_points(c, v))
        a_prev, b_prev = u, a_prev
    return points


# CHANNEL

def quantize(value):
    return max(-32, min(31, math.floor(value + 0.5)))


def sigma_for_esn0(esn0_db, amplitude):
    return amplitude / math.sqrt(2.0 * 10.0 ** (esn0_db / 10.0))


def channel(points, amplitude, sigma, rng):
    symbols = []
    for p in points:
        angle = p * math.pi / 4.0
        i = amplitude * math.cos(angle)
        q = amplitude * math.sin(angle)
        if sigma > 0.0:
            i += rng.gauss(0.0, sigma)
            q += rng.gauss(0.0, sigma)
        symbols.append((quantize(i), quantize(q)))
    return symbols


def hard_points(symbols):
    """Uncoded symbol-by-symbol decision, lowest point index on a tie."""
    decided = []
    for i, q in symbols:
        metrics = point_metrics(i, q)
        decided.append(metrics.index(min(metrics)))
    return decided


# BRANCH METRICS

def point_metrics(i, q):
    return [(320 - (i * POINT_X[p] + q * POINT_Y[p])) >> 3 for p in range(8)]


def pair_best(m_first, m_second, c_first, c_second, parity):
    metrics = []
    for n in range(4):
        n0, n1 = n & 1, n >> 1
        metrics.append(m_first[c_first | n0 << 1 | n1 << 2]
                       + m_second[c_second | (n0 ^ parity) << 1 | n1 << 2])
    best = min(metrics)
    option = metrics.index(best)
    second = min(metrics[n] for n in range(4) if n != option)
    return best, option, second


@dataclass
class SubsetResult:
    metric: int
    second: int
    rel: int
    v: int


def subset_metrics(four_symbols):
    m = [point_metrics(i, q) for i, q in four_symbols]

    # pair tables per subset bits and parity
    pair_a = {}
    pair_b = {}
    for c_first in range(2):
        for c_second in range(2):
            for parity in range(2):
                pair_a[c_first, c_second, parity] = pair_best(m[0], m[1], c_first, c_second, parity)
                pair_b[c_first, c_second, parity] = pair_best(m[2], m[3], c_first, c_second, parity)

    results = []
    for c in range(SUBSETS):
        c0, c1, c2, c3 = (bit(c, j) for j in range(4))
        a = [pair_a[c0, c1, parity] for parity in range(2)]
        b = [pair_b[c2, c3, parity] for parity in range(2)]
        total = [a[parity][0] + b[parity][0] for parity in range(2)]
        q = 0 if total[0] <= total[1] else 1
        min_a, n_a, sec_a = a[q]
        min_b, n_b, sec_b = b[q]
        metric = total[q]
        second = min(total[1 - q], sec_a + min_b, min_a + sec_b)
        rel = min(7, (second - metric) >> 3)
        v = (n_a & 1) | ((n_a & 1) ^ q) << 1 | (n_b & 1) << 2 | (n_a >> 1) << 3 | (n_b >> 1) << 4
        results.append(SubsetResult(metric, second, rel, v))
    return results


# ADD-COMPARE-SELECT

def no_worse(p, r):
    difference = (p - r) % PM_MOD
    return difference == 0 or difference >= PM_HALF


def select(m):
    """Three-level tournament over eight candidates: winner and its three direct losers."""
    def pick(i, j):
        return (i, j) if no_worse(m[i], m[j]) else (j, i)

    w01, l01 = pick(0, 1)
    w23, l23 = pick(2, 3)
    w45, l45 = pick(4, 5)
    w67, l67 = pick(6, 7)
    w03, l03 = pick(w01, w23)
    w47, l47 = pick(w45, w67)
    winner, l07 = pick(w03, w47)

    if winner < 4:
        level1 = l01 if winner in (0, 1) else l23
        level2 = l03
    else:
        level1 = l45 if winner in (4, 5) else l67
        level2 = l47
    return winner, (level1, level2, l07)


def acs_step(pm, bm, delta_scale):
    new_pm = [0] * STATES
    entries = [0] * STATES
    for s in range(STATES):
        a, b = s >> 3, s & 7
        m = [(pm[8 * b + x] + bm[SUBSET_OF[a][b][x]]) % PM_MOD for x in range(8)]
        winner, losers = select(m)
        runner = losers[0]
        for loser in losers[1:]:
            if not no_worse(m[runner], m[loser]):
                runner = loser
        difference = (m[runner] - m[winner]) % PM_MOD
        delta = min(31, difference >> delta_scale)
        new_pm[s] = m[winner]
        entries[s] = delta << 3 | winner
    return new_pm, entries


def best_state(pm):
    best = 0
    for s in range(1, STATES):
        if not no_worse(pm[best], pm[s]):
            best = s
    return best


def pm_spread(pm):
    """Largest metric distance from the best state, modulo 4096."""
    best = pm[best_state(pm)]
    return max((metric - best) % PM_MOD for metric in pm)


# LLR WORDS

def llr_word(hard, rel):
    word = 0
    for i in range(8):
        value = -rel[i] if bit(hard, i) else rel[i]
        word |= (value & 63) << (6 * i)
    return word


def llr_values(word):
    values = []
    for i in range(8):
        field_value = (word >> (6 * i)) & 63
        values.append(field_value - 64 if field_value & 32 else field_value)
    return values


# TRACE PASSES

def trace_lag(depth):
    return 71 + depth


def stream_passes(last, depth=UPDATE_DEPTH):
    """(start node, first step, last output step, newest partner step) of each pass of a stream
    whose last step is L: block B from node 64B + TRACE_LAG + 1, and at the end of the stream
    the steps not yet traced, from node L + 1."""
    lag = trace_lag(depth)
    passes = []
    block = 0
    while BLOCK_STEPS * block + lag <= last:
        first = BLOCK_STEPS * block
        passes.append((first + lag + 1, first, first + BLOCK_STEPS - 1,
                       first + BLOCK_STEPS - 1 + depth - 1))
        block += 1
    if BLOCK_STEPS * block <= last:
        passes.append((last + 1, BLOCK_STEPS * block, last, last))
    return passes


def group_of(state):
    """Read group of a state: the word address bits a[2:1] of its entry."""
    return state >> 4


def bank_of(group):
    """Decision memory bank of a group in tcm_sova_b: a[2] of its states."""
    return group >> 1


class ScheduleError(Exception):
    """A pass that the two-bank read schedule cannot serve."""


def node_schedule(node, groups):
    """Read cycles of one node in tcm_sova_b, each a group or None for bank 0 and bank 1.
    groups holds the survivor's group first and the others in ascending order."""
    banks = [[g for g in groups if bank_of(g) == h] for h in range(2)]
    for h, wanted in enumerate(banks):
        if len(wanted) > NODE_CYCLES:
            raise ScheduleError(f"node {node} wants the groups {wanted} in bank {h}")

    # survivor first on its own bank
    survivor_bank = banks[bank_of(groups[0])]
    survivor_bank.remove(groups[0])
    survivor_bank.insert(0, groups[0])
    return [tuple(wanted[cycle] if cycle < len(wanted) else None for wanted in banks)
            for cycle in range(NODE_CYCLES)]


def issue_cycles(nodes):
    """Cycles in which a pass of tcm_sova_b over this many nodes issues its reads."""
    return NODE_CYCLES * nodes


@dataclass
class Chain:
    step: int                       # k: the partner path of step k
    delta: int
    states: dict                    # node -> state on the partner path
    merged_node: int = None         # highest node where it equals the survivor path
    cut_node: int = None            # node whose group was not read for it


@dataclass
class PassResult:
    start: int
    first: int
    last_out: int
    words: list                     # (step, word, hard bits), oldest first
    reads: list                     # groups read at each node, newest node first
    cuts: int
    wanted: list                    # groups each node wants for the paths followed there
    schedule: list                  # read cycles of each node with two banks


def trace_pass(entries, subsets, best, start, first, last_out, newest, depth=UPDATE_DEPTH,
               budget=None, banks=1):
    """One pass as the specification's Trace section states it: group reads, the read budget
    (None for no budget) and the update of the reliabilities. With two banks the reads follow
    the schedule of tcm_sova_b, and a node that it cannot serve or a cut path raises
    ScheduleError."""
    def entry(node, state):
        return entries[node - 1][state]

    survivor = {start: best[start - 1]}
    chains = {}
    reads = []
    wanted_groups = []
    schedule = []
    used = 0
    cuts = 0
    for node in range(start, first, -1):
        s = survivor[node]

        # chains that want their entry at this node
        wanting = [c for c in chains.values()
                   if c.merged_node is None and c.cut_node is None
                   and max(c.step - depth + 3, first + 2) <= node <= c.step]
        others = sorted({group_of(c.states[node]) for c in wanting} - {group_of(s)})
        wanted_groups.append([group_of(s)] + others)
        allowed = len(others)
        if budget is not None:
            remaining = node - first - 1
            allowed = max(0, min(allowed, budget - used - 1 - remaining))
        groups = [group_of(s)] + others[:allowed]
        used += len(groups)
        reads.append(groups)
        if banks == 2:
            schedule.append(node_schedule(node, wanted_groups[-1]))

        # survivor, and the partner path of step node - 1
        survivor[node - 1] = 8 * (s & 7) + (entry(node, s) & 7)
        k = node - 1
        if first <= k <= newest:
            partner = 8 * (s & 7) + ((survivor[k] & 7) ^ 1)
            chains[k] = Chain(k, entry(node, s) >> 3, {k: partner})

        # every chain that was read moves back one node
        for chain in wanting:
            state = chain.states[node]
            if group_of(state) not in groups:
                if banks == 2:
                    raise ScheduleError(f"partner path of step {chain.step} cut at node {node}")
                chain.cut_node = node
                cuts += 1
                continue
            back = 8 * (state & 7) + (entry(node, state) & 7)
            chain.states[node - 1] = back
            if back == survivor[node - 1]:
                chain.merged_node = node - 1

    words = []
    for m in range(first, last_out + 1):
        a, b, x = survivor[m + 1] >> 3, survivor[m + 1] & 7, survivor[m] & 7
        subset = subsets[m][SUBSET_OF[a][b][x]]
        rel = [31, 31, 31] + [4 * subset.rel + 3] * 5
        for k in range(m, min(m + depth - 1, newest) + 1):
            chain = chains[k]
            lowered = list(range(3, 8))
            if k > m:
                if chain.merged_node is not None and chain.merged_node >= m + 1:
                    continue
                if chain.cut_node is not None and m <= chain.cut_node - 2:
                    lowered = list(range(8))
                else:
                    difference = (chain.states[m + 1] >> 3) ^ a
                    lowered += [i for i in range(3) if bit(difference, i)]
            for i in lowered:
                rel[i] = min(rel[i], chain.delta)
        hard = a | subset.v << 3
        words.append((m, llr_word(hard, rel), hard))
    return PassResult(start, first, last_out, words, reads, cuts, wanted_groups, schedule)


# STREAM DECODER

@dataclass
class StepState:
    step: int
    subsets: list
    pm: list
    entries: list
    best: int


@dataclass
class StreamResult:
    first_cycle: int
    step_cycles: list
    steps: list = field(default_factory=list)
    passes: list = field(default_factory=list)
    words: list = field(default_factory=list)          # (step, word, hard bits)

    @property
    def accepted(self):
        return len(self.step_cycles)

    @property
    def cuts(self):
        return sum(p.cuts for p in self.passes)


def decode_stream(symbols, delta_scale=DELTA_SCALE, depth=UPDATE_DEPTH, step_cycles=None,
                  first_cycle=0, budget=READ_BUDGET, banks=1):
    accepted = len(symbols) // 4
    result = StreamResult(first_cycle, step_cycles if step_cycles is not None else
                          [4 * k for k in range(accepted)])
    pm = [0] + [PM_START] * (STATES - 1)
    for k in range(accepted):
        subsets = subset_metrics(symbols[4 * k:4 * k + 4])
        pm, entries = acs_step(pm, [s.metric for s in subsets], delta_scale)
        result.steps.append(StepState(k, subsets, pm, entries, best_state(pm)))
    return trace_stream(result, depth, budget, banks)


def trace_stream(result, depth=UPDATE_DEPTH, budget=READ_BUDGET, banks=1):
    """Trace passes and words of a stream whose steps have been through the ACS."""
    entries = [s.entries for s in result.steps]
    subsets = [s.subsets for s in result.steps]
    best = [s.best for s in result.steps]
    result.passes = []
    result.words = []
    for start, first, last_out, newest in stream_passes(len(result.steps) - 1, depth):
        traced = trace_pass(entries, subsets, best, start, first, last_out, newest, depth, budget,
                            banks)
        result.passes.append(traced)
        result.words.extend(traced.words)
    return result


# REFERENCE UPDATE RULE
# The rule as the requirements state it, written for clarity and not for hardware: every
# partner path is followed back on its own until it merges with the survivor path or leaves
# the window, with no read budget, over the same passes as the specified rule.

def reference_words(entries, subsets, best, depth=UPDATE_DEPTH):
    """LLR words of steps 0 to L, where entries[k] and subsets[k] belong to step k and best[k]
    is the best state of node k + 1."""
    last = len(entries) - 1
    words = []

    def predecessor(node, state):
        return 8 * (state & 7) + (entries[node - 1][state] & 7)

    for start, first, last_out, newest in stream_passes(last, depth):
        survivor = {start: best[start - 1]}
        for node in range(start, first, -1):
            survivor[node - 1] = predecessor(node, survivor[node])

        for m in range(first, last_out + 1):
            a, b, x = survivor[m + 1] >> 3, survivor[m + 1] & 7, survivor[m] & 7
            subset = subsets[m][SUBSET_OF[a][b][x]]
            rel = [31, 31, 31] + [4 * subset.rel + 3] * 5
            for k in range(m, min(m + depth - 1, newest) + 1):
                delta = entries[k][survivor[k + 1]] >> 3
                lowered = list(range(3, 8))
                if k > m:
                    # follow the partner path of step k back to node m + 1
                    state = 8 * (survivor[k + 1] & 7) + ((survivor[k] & 7) ^ 1)
                    node = k
                    while node > m + 1 and state != survivor[node]:
                        state = predecessor(node, state)
                        node -= 1
                    if state == survivor[node]:
                        continue
                    difference = (state >> 3) ^ a
                    lowered += [i for i in range(3) if bit(difference, i)]
                for i in lowered:
                    rel[i] = min(rel[i], delta)
            words.append(llr_word(survivor[m + 1] >> 3 | subset.v << 3, rel))
    return words


# STREAM SPLITTING

@dataclass
class RunResult:
    streams: list
    words: list                     # (word, cycle of the first symbol of its step)
    hard: list
    symbol_drops: int

    @property
    def cuts(self):
        return sum(stream.cuts for stream in self.streams)


def split_streams(cycles):
    """Cut per-cycle (valid, I, Q) input into streams of (cycle, I, Q) symbols."""
    streams = []
    current = None
    idle = 0
    for cycle, (valid, i, q) in enumerate(cycles):
        if not valid:
            idle += 1
            if current is not None and idle >= IDLE_END:
                streams.append(current)
                current = None
            continue
        if current is None:
            current = []
        current.append((cycle, i, q))
        idle = 0
    if current is not None:
        streams.append(current)
    return streams


def collect(streams, drops):
    words = []
    hard = []
    for result in streams:
        for step, word, hard_bits in result.words:
            words.append((word, result.step_cycles[step]))
            hard.append(hard_bits)
    return RunResult(streams, words, hard, drops)


def run(cycles, delta_scale=DELTA_SCALE, depth=UPDATE_DEPTH, budget=READ_BUDGET, banks=1):
    streams = []
    drops = 0
    for stream in split_streams(cycles):
        accepted = len(stream) // 4
        drops += len(stream) - 4 * accepted
        step_cycles = [stream[4 * k][0] for k in range(accepted)]
        streams.append(decode_stream([(i, q) for _, i, q in stream[:4 * accepted]], delta_scale,
                                     depth, step_cycles, stream[0][0], budget, banks))
    return collect(streams, drops)


def retrace(decoded, depth=UPDATE_DEPTH, budget=READ_BUDGET, banks=1):
    """A run's ACS results traced again by another build's rule, for example
    retrace(result, depth, **BUILDS["tcm_sova_b"])."""
    streams = [trace_stream(StreamResult(s.first_cycle, s.step_cycles, s.steps), depth, budget, banks)
               for s in decoded.streams]
    return collect(streams, decoded.symbol_drops)


def random_info(count, rng):
    return [rng.randrange(256) for _ in range(count)]


def noisy_stream(info, esn0_db, amplitude, seed):
    rng = random.Random(seed)
    sigma = 0.0 if esn0_db is None else sigma_for_esn0(esn0_db, amplitude)
    return channel(encode(info), amplitude, sigma, rng)
