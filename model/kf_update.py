# Kalman update graph

from collections import Counter
from dataclasses import dataclass

STATES = ('VI', 'VQ', 'BI', 'BQ', 'dw', 'wh')
NOISE = ('Q0', 'Q1', 'Q2', 'Q3', 'Q4', 'Q5', 'R_I', 'R_Q')
SAMPLES = {'probe_i': 'ZI', 'probe_q': 'ZQ', 'forward_i': 'FI', 'forward_q': 'FQ'}

WORDS_PER_CAVITY = 32
PROTECTED_WORDS = range(0, 14)
NOISE_WORDS = range(14, 18)

AUX_OPERANDS = ('aux:zero', 'aux:one', 'aux:two', 'aux:T', 'aux:base', 'aux:scale')
LANE_CONSTANTS = ('one', 'minus_zero')


def covariance_name(i, j):
    return f'P{min(i, j)}{max(i, j)}'


COVARIANCE = tuple(covariance_name(i, j) for i in range(6) for j in range(i, 6))


def _build_layout():
    halves = list(STATES) + list(COVARIANCE)
    layout = {name: (n // 2, n % 2) for n, name in enumerate(halves)}
    for n, name in enumerate(NOISE):
        layout[name] = (NOISE_WORDS[0] + n // 2, n % 2)
    return layout


# word and half of every state, covariance and noise value within a cavity
LAYOUT = _build_layout()


@dataclass(frozen=True)
class Op:
    name: str | None
    kind: str
    operands: tuple = ()
    negate_product: bool = False
    negate_addend: bool = False
    word: int | None = None
    half: int | None = None
    which: str | None = None
    component: str | None = None
    index: int | None = None


def is_aux(operand):
    return operand.startswith(('aux:', 'gain_i:', 'gain_q:', 'noise:'))


class _Builder:
    def __init__(self):
        self.ops = []

    def add(self, op):
        self.ops.append(op)
        return op.name

    def lane(self, name, a, b, c, negate_product=False, negate_addend=False):
        return self.add(Op(name, 'lane', (a, b, c), negate_product, negate_addend))

    def multiply(self, name, a, b, negate=False):
        return self.lane(name, a, b, 'minus_zero', negate_product=negate)

    def sum(self, name, x, y, negate_y=False):
        return self.lane(name, x, 'aux:one', y, negate_addend=negate_y)


# Jacobian rows without the identity: (column, coefficient, negated)
JACOBIAN = (
    ((0, 'wh', True), (1, 'dw', True), (2, 'wh', True), (4, 'VQ', True), (5, 'fI', False)),
    ((0, 'dw', False), (1, 'wh', True), (3, 'wh', True), (4, 'VI', False), (5, 'fQ', False)),
)


def update_graph():
    g = _Builder()
    state = {}
    cov = {}

    # load estimate and covariance
    for name in STATES + COVARIANCE:
        word, half = LAYOUT[name]
        g.add(Op(name, 'load', word=word, half=half))
        if name in STATES:
            state[name] = name
        else:
            cov[name] = name

    def p(i, j):
        return cov[covariance_name(i, j)]

    for name in NOISE:
        word, half = LAYOUT[name]
        g.add(Op('noise:' + name, 'noise', word=word, half=half))

    # convert forward samples
    g.add(Op('FI', 'sample', which='forward_i'))
    g.add(Op('FQ', 'sample', which='forward_q'))

    # form the forcing terms 2F - V - B
    g.lane('fI_a', 'FI', 'aux:two', 'VI', negate_addend=True)
    g.lane('fI', 'BI', 'aux:one', 'fI_a', negate_product=True)
    g.lane('fQ_a', 'FQ', 'aux:two', 'VQ', negate_addend=True)
    g.lane('fQ', 'BQ', 'aux:one', 'fQ_a', negate_product=True)

    # accumulate rows 0 and 1 of J P
    for r in (0, 1):
        for j in range(6):
            acc = 'minus_zero'
            terms = JACOBIAN[r]
            for n, (k, coefficient, negate) in enumerate(terms):
                name = f'M{r}{j}' if n == len(terms) - 1 else f'M{r}{j}_{n}'
                acc = g.lane(name, coefficient, p(k, j), acc, negate_product=negate)

    # form rows 0 and 1 of A P
    row = {0: {}, 1: {}}
    for r in (0, 1):
        for j in range(6):
            name = f'B{r}{j}' if j < 2 else f'P{r}{j}_p'
            row[r][j] = g.lane(name, 'aux:T', f'M{r}{j}', p(r, j))

    # add process noise on the diagonal
    g.lane('Y00', 'B00', 'one', 'noise:Q0')
    g.lane('Y11', 'B11', 'one', 'noise:Q1')
    for j in range(2, 6):
        g.lane(f'P{j}{j}_p', f'P{j}{j}', 'one', f'noise:Q{j}')

    # finish entries 00, 01 and 11 of (A P) A^T, each J row in two short chains
    for r, s, base in ((0, 0, 'Y00'), (1, 0, 'B01'), (1, 1, 'Y11')):
        terms = JACOBIAN[r]
        first = 'minus_zero'
        for n, (k, coefficient, negate) in enumerate(terms[:3]):
            first = g.lane(f'D{r}{s}_a{n}', coefficient, row[s][k], first, negate_product=negate)
        second = 'minus_zero'
        for n, (k, coefficient, negate) in enumerate(terms[3:]):
            second = g.lane(f'D{r}{s}_b{n}', coefficient, row[s][k], second, negate_product=negate)
        partial = g.lane(f'D{r}{s}_x', 'aux:T', second, base)
        g.lane(covariance_name(r, s) + '_p', 'aux:T', first, partial)

    for r in (0, 1):
        for j in range(6):
            if r <= j:
                cov[covariance_name(r, j)] = f'P{r}{j}_p'
    for j in range(2, 6):
        cov[covariance_name(j, j)] = f'P{j}{j}_p'

    # predict the field
    g.multiply('aI', 'dw', 'VQ', negate=True)
    g.lane('bI', 'wh', 'fI', 'aI')
    state['VI'] = g.lane('VI_p', 'aux:T', 'bI', 'VI')
    g.multiply('aQ', 'dw', 'VI')
    g.lane('bQ', 'wh', 'fQ', 'aQ')
    state['VQ'] = g.lane('VQ_p', 'aux:T', 'bQ', 'VQ')

    # correct with probe I
    g.lane('s_i', p(0, 0), 'one', 'noise:R_I')
    g.add(Op('r_i', 'recip', ('s_i',)))
    g.add(Op('ZI', 'sample', which='probe_i'))
    g.sum('e_i', 'ZI', state['VI'], negate_y=True)
    g.multiply('g_i', 'r_i', 'e_i')

    # form the probe Q variance before the probe I covariance update
    g.multiply('w', p(0, 1), p(0, 1))
    g.lane('ws', p(1, 1), 'one', 'noise:R_Q')
    g.lane('s_q', 'w', 'r_i', 'ws', negate_product=True)

    for j, name in enumerate(STATES):
        state[name] = g.lane(f'{name}_i', p(0, j), 'g_i', state[name])
    for j in range(6):
        g.multiply(f'k{j}_i', p(0, j), 'r_i')

    updated = {}
    for i in range(6):
        for j in range(i, 6):
            name = f'P{i}{j}_i'
            if (i, j) == (1, 1):
                g.lane(name, 'w', 'r_i', p(1, 1), negate_product=True)
            elif i == 0:
                g.lane(name, 'k0_i', p(0, j), p(0, j), negate_product=True)
            else:
                g.lane(name, f'k{i}_i', p(0, j), p(i, j), negate_product=True)
            updated[covariance_name(i, j)] = name
    cov.update(updated)

    # correct with probe Q
    g.add(Op('r_q', 'recip', ('s_q',)))
    g.add(Op('ZQ', 'sample', which='probe_q'))
    g.sum('e_q', 'ZQ', state['VQ'], negate_y=True)
    g.multiply('g_q', 'r_q', 'e_q')
    for j, name in enumerate(STATES):
        state[name] = g.lane(f'{name}_q', p(1, j), 'g_q', state[name])
    for j in range(6):
        g.multiply(f'k{j}_q', p(1, j), 'r_q')

    updated = {}
    for i in range(6):
        for j in range(i, 6):
            name = f'P{i}{j}_q'
            if i == 1 or j == 1:
                g.lane(name, 'k1_q', p(i, j), p(i, j), negate_product=True)
            else:
                g.lane(name, f'k{i}_q', p(1, j), p(i, j), negate_product=True)
            updated[covariance_name(i, j)] = name
    cov.update(updated)

    # find the gain bin from the posterior half-bandwidth
    g.lane('bin_offset', state['wh'], 'one', 'aux:base', negate_addend=True)
    g.multiply('bin_scaled', 'bin_offset', 'aux:scale')
    g.add(Op('bin', 'bin', ('bin_scaled',)))
    for word in range(3):
        g.add(Op(f'gain_fetch:{word}', 'gain_fetch', ('bin',), word=word))

    # sum the drive correction, one gain word per step
    for component in ('i', 'q'):
        even = odd = 'minus_zero'
        for word in range(3):
            j = 2 * word
            even = g.lane(f'u{component}_{j}', f'gain_{component}:{j}', state[STATES[j]], even,
                          negate_product=True)
            odd = g.lane(f'u{component}_{j + 1}', f'gain_{component}:{j + 1}',
                         state[STATES[j + 1]], odd, negate_product=True)
        g.sum(f'u_{component}', even, odd)
        g.add(Op(None, 'drive', (f'u_{component}',), component=component))

    # send the outputs and write back
    g.add(Op(None, 'detune', (state['dw'],)))
    for index, name in enumerate(STATES):
        g.add(Op(None, 'history', (state[name],), index=index))
    for name in STATES + COVARIANCE:
        value = state[name] if name in STATES else cov[name]
        word, half = LAYOUT[name]
        g.add(Op(None, 'store', (value,), word=word, half=half))

    return g.ops


def check_graph(ops):
    defined = set()
    errors = []
    for op in ops:
        for operand in op.operands:
            if operand in defined or operand in LANE_CONSTANTS or operand in AUX_OPERANDS:
                continue
            if operand.startswith(('gain_i:', 'gain_q:')):
                word = int(operand.split(':')[1]) // 2
                if f'gain_fetch:{word}' in defined:
                    continue
            errors.append(f'{op.name or op.kind}: operand {operand} not defined before use')
        if op.kind == 'lane':
            aux = [operand for operand in op.operands if is_aux(operand)]
            if len(aux) > 1:
                errors.append(f'{op.name}: more than one aux operand {aux}')
            if op.operands[0] == 'minus_zero' or op.operands[1] == 'minus_zero':
                errors.append(f'{op.name}: minus_zero only as addend')
            if op.operands[2] == 'one':
                errors.append(f'{op.name}: one only as multiplicand')
        if op.name is not None:
            if op.name in defined:
                errors.append(f'{op.name}: defined twice')
            defined.add(op.name)
    return errors


def summary(ops):
    kinds = Counter(op.kind for op in ops)
    constant_ops = sum(1 for op in ops if op.kind == 'lane' and 'one' in op.operands[:2])
    return kinds, constant_ops


if __name__ == '__main__':
    graph = update_graph()
    problems = check_graph(graph)
    kinds, constant_ops = summary(graph)
    for kind in sorted(kinds):
        print(f'{kind:12s} {kinds[kind]:4d}')
    print(f'{"total":12s} {len(graph):4d}')
    print(f'lane ops using the +1.0 multiplicand: {constant_ops}')
    for problem in problems:
        print('ERROR', problem)
    print('PASS' if not problems else 'FAIL')
    raise SystemExit(1 if problems else 0)
