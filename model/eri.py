# ---------------------------------------------------------------------------
# eri.py : reference model of one primitive quartet
# ---------------------------------------------------------------------------
"""Top of the bit-exact reference model.

quartet(desc_words, table_words) -> list of FP32 results in stream order
beats(results)                   -> list of 128-bit result beats
descriptor(...)                  -> the 24 words of a quartet's three beats
TableRecorder(table_words)       -> a table that records which words are read
"""

from model.fp32 import from_float

SHELL_SIZE = (1, 3, 6)


def descriptor(shells, exponents, centres, coef):
    """shells (la, lb, lc, ld); exponents (a, b, c, d) and coef as floats;
    centres as four (x, y, z) float triples.  Returns 24 FP32 words."""
    a, b, c, d = (from_float(value) for value in exponents)
    centre = [[from_float(value) for value in triple] for triple in centres]
    shell_word = shells[0] | (shells[1] << 2) | (shells[2] << 4) | (shells[3] << 6)
    beat0 = [a, b] + centre[0] + centre[1]
    beat1 = [c, d] + centre[2] + centre[3]
    beat2 = [shell_word, from_float(coef), 0, 0, 0, 0, 0, 0]
    return beat0 + beat1 + beat2


def beat_words(desc_words):
    """The three 256-bit beats of a descriptor, word 0 in the low bits."""
    beats_out = []
    for beat in range(3):
        value = 0
        for word in range(8):
            value |= desc_words[8 * beat + word] << (32 * word)
        beats_out.append(value)
    return beats_out


def shells_of(desc_words):
    word = desc_words[16]
    return tuple(min((word >> (2 * n)) & 3, 2) for n in range(4))


def result_count(desc_words):
    la, lb, lc, ld = shells_of(desc_words)
    return SHELL_SIZE[la] * SHELL_SIZE[lb] * SHELL_SIZE[lc] * SHELL_SIZE[ld]


class TableRecorder:
    """Wraps the table word list and records every index that is read."""

    def __init__(self, table_words):
        self.words = table_words
        self.read = set()

    def __getitem__(self, index):
        self.read.add(index)
        return self.words[index]

    def __len__(self):
        return len(self.words)


def quartet(desc_words, table_words):
    from model import pair, boys, hermite, contract
    bra_words, ket_words, record = pair.pair_setup(desc_words)
    g_values, pq = boys.boys(boys.unpack_record(pair.record_bits(record)), table_words)
    shells = shells_of(desc_words)
    r0 = hermite.build_r(sum(shells), pq, g_values)
    return contract.contract(shells, bra_words, ket_words, r0)


def beats(results):
    """Four results to a beat, the first in bits 31:0, the last beat padded."""
    out = []
    for start in range(0, len(results), 4):
        value = 0
        for offset, word in enumerate(results[start:start + 4]):
            value |= word << (32 * offset)
        out.append(value)
    return out
