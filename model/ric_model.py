"""Bit-exact reference model of Aarau-RIC at sample level."""

import ast
import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "ric_pkg.sv"


# package constants

def _evaluate(expression, names):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            return names[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.BinOp):
            left = walk(node.left)
            right = walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if isinstance(node.op, ast.Div):
                quotient = abs(left) // abs(right)
                return quotient if (left >= 0) == (right >= 0) else -quotient
        raise ValueError(f"unsupported expression in package: {expression}")
    return walk(ast.parse(expression, mode="eval"))


def read_package(path=PACKAGE_PATH):
    text = Path(path).read_text()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = _evaluate(expression.strip(), values)
    mark = re.search(r"COMPLETE_MARK\s*=\s*\{\s*32'h([0-9A-Fa-f_]+)", text)
    if mark is None:
        raise ValueError("COMPLETE_MARK not found in package")
    values["COMPLETE_MARK_I"] = int(mark.group(1).replace("_", ""), 16)
    for name in ("TAPS", "LEAD", "ROUND_ORIGIN", "ROUND_SAMPLES", "MATRIX_WORDS", "TAP_BASE", "MARK_ADDR"):
        if name not in values:
            raise ValueError(f"{name} not found in package")
    return values


PACKAGE = read_package()
TAPS = PACKAGE["TAPS"]
LEAD = PACKAGE["LEAD"]
ROUND_ORIGIN = PACKAGE["ROUND_ORIGIN"]
ROUND_SAMPLES = PACKAGE["ROUND_SAMPLES"]
SYMBOL_SAMPLES = PACKAGE.get("SYMBOL_SAMPLES", 4096)
COMPLETE_MARK_I = PACKAGE["COMPLETE_MARK_I"]
DELAY_LINE = 20


# number formats

def sat(a, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, a))


def rnd(a, s):
    return (a + (1 << (s - 1))) >> s


def wrap(a, bits):
    a &= (1 << bits) - 1
    return a - (1 << bits) if a >> (bits - 1) else a


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(z):
    return (z[0], -z[1])


def csat_rnd(z, shift, bits):
    return (sat(rnd(z[0], shift), bits), sat(rnd(z[1], shift), bits))


def pack_sample(z):
    return ((z[0] & 0xFFFF) << 16) | (z[1] & 0xFFFF)


def unpack_sample(word):
    return (wrap(word >> 16, 16), wrap(word, 16))


def pack_word(z):
    return ((z[0] & 0xFFFFFFFF) << 32) | (z[1] & 0xFFFFFFFF)


def unpack_word(word):
    return (wrap(word >> 32, 32), wrap(word, 32))


# engine arithmetic

SEED = [((1 << 30) + 65 + 2 * i) // (2 * (65 + 2 * i)) for i in range(32)]

UPDATED = "updated"
SKIPPED = "skipped"
REINIT = "reinit"


def matrix_address(i, j, taps=TAPS):
    if j < i:
        i, j = j, i
    return i * taps - i * (i - 1) // 2 + (j - i)


def matrix_words(taps=TAPS):
    return taps * (taps + 1) // 2


def lambda_q24(lambda_shift):
    return (1 << 24) - (1 << (24 - lambda_shift))


def div_lambda(v, lambda_shift):
    m = lambda_shift
    return v + (v >> m) + (v >> (2 * m)) + (v >> (3 * m))


def recip(alpha):
    """Q2.30 reciprocal of a positive Q8.24 alpha, as the 32-bit result word."""
    if alpha <= 0:
        raise ValueError("recip needs alpha > 0")
    lead = alpha.bit_length() - 1
    mant = alpha << (23 - lead) if lead <= 23 else alpha >> (lead - 23)
    r = SEED[(mant >> 18) & 31]
    for _ in range(2):
        t = (mant * r) >> 23
        r = (r * ((1 << 24) - t)) >> 23
    r = r << (31 - lead) if lead <= 31 else r >> (lead - 31)
    return r & 0xFFFFFFFF


def matrix_entry(P, i, j, taps=TAPS):
    value = P[matrix_address(i, j, taps)]
    return value if j >= i else conj(value)


def rls_product(P, x):
    """u = P x (Q8.24), s = Re(x^H u) (Q8.24) and the big flag, from the stored upper triangle."""
    taps = len(x)
    u = []
    for i in range(taps):
        acc_i = 0
        acc_q = 0
        for j in range(taps):
            product = cmul(matrix_entry(P, i, j, taps), x[j])
            acc_i += product[0]
            acc_q += product[1]
        u.append((sat(rnd(acc_i, 15), 32), sat(rnd(acc_q, 15), 32)))
    s = rnd(sum(x[i][0] * u[i][0] + x[i][1] * u[i][1] for i in range(taps)), 15)
    big = any(P[matrix_address(i, i, taps)][0] >= (1 << 30) for i in range(taps))
    return u, s, big


def rls_gain(u, r):
    return [(sat(rnd(ui[0] * r, 30), 32), sat(rnd(ui[1] * r, 30), 32)) for ui in u]


def weight_update(w_i, k_i, e):
    delta = cmul(k_i, conj(e))
    return (sat(w_i[0] + rnd(delta[0], 9), 32), sat(w_i[1] + rnd(delta[1], 9), 32))


def matrix_update(p, k_i, u_j, lambda_shift, big):
    delta = cmul(k_i, conj(u_j))
    value_i = p[0] - rnd(delta[0], 24)
    value_q = p[1] - rnd(delta[1], 24)
    if not big:
        value_i = div_lambda(value_i, lambda_shift)
        value_q = div_lambda(value_q, lambda_shift)
    return (sat(value_i, 32), sat(value_q, 32))


def initial_state(delta_inv, taps=TAPS):
    P = [(0, 0)] * matrix_words(taps)
    for i in range(taps):
        P[matrix_address(i, i, taps)] = (wrap(delta_inv, 32), 0)
    return P, [(0, 0)] * taps


def rls_update(P, w, x, e, lambda_shift, delta_inv):
    """One antenna's update. Returns (P, w, outcome, detail) with new lists, outcome UPDATED or REINIT."""
    taps = len(w)
    u, s, big = rls_product(P, x)
    detail = {"u": u, "s": s, "big": big}
    if s < 0:
        P_new, w_new = initial_state(delta_inv, taps)
        return P_new, w_new, REINIT, detail

    alpha = lambda_q24(lambda_shift) + s
    r = recip(alpha)
    k = rls_gain(u, r)
    detail.update(alpha=alpha, r=r, k=k)

    w_new = [weight_update(w[i], k[i], e) for i in range(taps)]
    P_new = list(P)
    for i in range(taps):
        for j in range(i, taps):
            address = matrix_address(i, j, taps)
            P_new[address] = matrix_update(P[address], k[i], u[j], lambda_shift, big)
    return P_new, w_new, UPDATED, detail


def tap_from_weight(w_i):
    return (sat(rnd(w_i[0], 16), 16), sat(rnd(w_i[1], 16), 16))


def sram_image(P, w):
    """Words 0..MARK_ADDR of one antenna SRAM after an initialisation or a complete update."""
    taps = len(w)
    words = [pack_word(p) for p in P] + [pack_word(t) for t in w]
    words.append((COMPLETE_MARK_I << 32) | taps)
    return words


# partition data path

def farrow_component(pm, p0, p1, p2, mu):
    c1 = -2 * pm - 3 * p0 + 6 * p1 - p2
    c2 = 3 * pm - 6 * p0 + 3 * p1
    c3 = -pm + 3 * p0 - 3 * p1 + p2
    t3 = (c3 * mu) >> 8
    t2 = ((t3 + c2) * mu) >> 8
    t1 = ((t2 + c1) * mu) >> 8
    return sat(p0 + rnd(t1 * 10923, 16), 16)


def align(line, live_line, delay, mu):
    """Aligned sample from the delay line (index 0 newest)."""
    pm, p0, p1, p2 = line[delay], line[delay + 1], line[delay + 2], line[delay + 3]
    value = (farrow_component(pm[0], p0[0], p1[0], p2[0], mu),
             farrow_component(pm[1], p0[1], p1[1], p2[1], mu))
    return value, all(live_line[delay:delay + 4])


def fir(taps, x):
    acc_i = 0
    acc_q = 0
    for w_k, x_k in zip(taps, x):
        product = cmul(conj(w_k), x_k)
        acc_i += product[0]
        acc_q += product[1]
    return (sat(rnd(acc_i, 14), 16), sat(rnd(acc_q, 14), 16))


def cancel(d, y):
    if y is None:
        return d
    return (sat(d[0] - y[0], 16), sat(d[1] - y[1], 16))


def snapshot_power(x):
    return sum(v[0] * v[0] + v[1] * v[1] for v in x)


def snapshot_valid(x, live, present, threshold):
    return live and present and (snapshot_power(x) >> 16) > threshold


# waveform rebuild

def slot_plan(num_symbols, coarse_delay, cp_len, length, lead=LEAD):
    """Default plan: every symbol is in the buffer in time, so symbol n plays in the n-th played slot."""
    slot_length = SYMBOL_SAMPLES + cp_len
    plan = {}
    slot = 0
    symbol = 0
    while symbol < num_symbols and coarse_delay + slot * slot_length < length:
        if coarse_delay + slot * slot_length >= lead:
            plan[slot] = symbol
            symbol += 1
        slot += 1
    return plan


def reference_stream(symbols, coarse_delay, cp_len, length, plan=None, lead=LEAD):
    """Reference samples and live flags by unwrapped count 0..length-1 (counts below LEAD are never produced)."""
    if plan is None:
        plan = slot_plan(len(symbols), coarse_delay, cp_len, length, lead)
    slot_length = SYMBOL_SAMPLES + cp_len
    reference = [(0, 0)] * length
    live = [False] * length
    for slot, symbol_index in plan.items():
        start = coarse_delay + slot * slot_length
        if start < lead or symbol_index is None:
            continue
        symbol = symbols[symbol_index]
        for position in range(slot_length):
            count = start + position
            if count >= length:
                break
            if position < cp_len:
                reference[count] = symbol[SYMBOL_SAMPLES - cp_len + position]
            else:
                reference[count] = symbol[position - cp_len]
            live[count] = True
    return reference, live


# block

@dataclass
class Config:
    coarse_delay: int = 0
    cp_len: int = 288
    lambda_shift: int = 7
    delta_inv: int = 0x01000000
    power_threshold: int = 0x100
    ant_delay: list = field(default_factory=lambda: [0, 0, 0, 0])
    taps: int = TAPS

    def delay(self, antenna):
        return (self.ant_delay[antenna] >> 8) & 0xF, self.ant_delay[antenna] & 0xFF

    def clamped_lambda_shift(self):
        return max(3, min(10, self.lambda_shift & 0xF))


@dataclass
class Round:
    index: int
    sample: int
    valid: list
    outcome: list
    power: list
    error: list
    vector: list
    newest_live: list


@dataclass
class Result:
    output: list
    estimate_present: list
    rounds: list
    sram: list
    aligned: list
    aligned_live: list
    reference: list
    reference_live: list
    weights_by_round: list


def round_sample(j):
    return ROUND_ORIGIN + j * ROUND_SAMPLES


def simulate(config, symbols, received, plan=None, first_round=0, initial_states=None, initial_taps=None):
    """Sample-level run from the sync event with the engine initialised beforehand.

    received[t] is a list of four (I, Q) tuples for received tag t. Rounds run for
    every j >= first_round, and rounds whose snapshot sample has no received sample
    are skipped, so they are not listed.
    """
    taps = config.taps
    length = len(received)
    lambda_shift = config.clamped_lambda_shift()
    threshold = config.power_threshold & 0xFFFFFF
    reference, reference_live = reference_stream(symbols, config.coarse_delay, config.cp_len, length, plan)

    # aligned samples per antenna, by tag
    aligned = []
    aligned_live = []
    for antenna in range(4):
        delay, mu = config.delay(antenna)
        values = [(0, 0)] * length
        lives = [False] * length
        for count in range(LEAD, length):
            line = []
            live_line = []
            for back in range(delay + 4):
                index = count - back
                if index >= LEAD:
                    line.append(reference[index])
                    live_line.append(reference_live[index])
                else:
                    line.append((0, 0))
                    live_line.append(False)
            values[count], lives[count] = align(line, live_line, delay, mu)
        aligned.append(values)
        aligned_live.append(lives)

    def vector(antenna, count):
        x = []
        live = True
        for k in range(taps):
            index = count - k
            if index >= LEAD:
                x.append(aligned[antenna][index])
                live = live and aligned_live[antenna][index]
            else:
                x.append((0, 0))
                live = False
        return x, live

    if initial_states is None:
        states = [list(initial_state(config.delta_inv, taps)) for _ in range(4)]
    else:
        states = [[list(P), list(w)] for P, w in initial_states]
    sram = [sram_image(*state) for state in states]
    if initial_taps is None:
        active = [[(0, 0)] * taps for _ in range(4)]
    else:
        active = [list(row) for row in initial_taps]
    pending = None
    output = []
    present = []
    rounds = []
    weights_by_round = []
    next_round = first_round

    for tag in range(length):
        if pending is not None and tag == pending[0]:
            active = pending[1]
            pending = None

        row = []
        for antenna in range(4):
            if tag >= LEAD:
                x, _ = vector(antenna, tag)
                row.append(cancel(received[tag][antenna], fir(active[antenna], x)))
            else:
                row.append(received[tag][antenna])
        output.append(row)
        present.append(tag >= LEAD)

        if tag == round_sample(next_round):
            valid = []
            outcome = []
            powers = []
            vectors = []
            for antenna in range(4):
                x, live = vector(antenna, tag)
                ok = snapshot_valid(x, live, tag >= LEAD, threshold)
                valid.append(ok)
                powers.append(snapshot_power(x))
                vectors.append(x)
                if not ok:
                    outcome.append(SKIPPED)
                    continue
                P, w = states[antenna]
                P, w, result, _ = rls_update(P, w, x, row[antenna], lambda_shift, config.delta_inv)
                states[antenna] = [P, w]
                sram[antenna] = sram_image(P, w)
                outcome.append(result)
            newest = [aligned_live[antenna][tag] for antenna in range(4)]
            rounds.append(Round(next_round, tag, valid, outcome, powers, list(row), vectors, newest))
            weights_by_round.append([list(state[1]) for state in states])
            new_taps = [[tap_from_weight(w_i) for w_i in states[antenna][1]] for antenna in range(4)]
            pending = (round_sample(next_round + 1), new_taps)
            next_round += 1

    return Result(output, present, rounds, sram, aligned, aligned_live, reference, reference_live,
                  weights_by_round)
