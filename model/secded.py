# ---------------------------------------------------------------------------
# secded.py : Hsiao (39,32) code of the Boys table words
# ---------------------------------------------------------------------------
"""A code word is check[6:0] in bits 38:32 above the data word.  Data bit d
has the weight-3 column COLUMNS[d]; check bit j has the unit column 1 << j.
The 35 weight-3 columns less 0x23, 0x4C and 0x70 give row weights of 14 and
13.  The all-zero word is a code word."""

COLUMNS = (0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19,
           0x1A, 0x1C, 0x25, 0x26, 0x29, 0x2A, 0x2C, 0x31,
           0x32, 0x34, 0x38, 0x43, 0x45, 0x46, 0x49, 0x4A,
           0x51, 0x52, 0x54, 0x58, 0x61, 0x62, 0x64, 0x68)

# data bits of each check bit
ROW_MASKS = tuple(sum(1 << d for d, column in enumerate(COLUMNS) if column >> j & 1)
                  for j in range(7))


def check_bits(data):
    return sum((bin(data & mask).count("1") & 1) << j
               for j, mask in enumerate(ROW_MASKS))


def encode(data):
    """39-bit code word of a 32-bit data word."""
    return (check_bits(data) << 32) | (data & 0xFFFFFFFF)


def decode(code):
    """(data, corrected, uncorrectable) of a 39-bit word.  A syndrome that
    matches a column flips that bit; any other nonzero syndrome passes the
    data bits unchanged and reports an uncorrectable error."""
    data = code & 0xFFFFFFFF
    syndrome = check_bits(data) ^ (code >> 32)
    if syndrome == 0:
        return data, False, False
    if syndrome in COLUMNS:
        return data ^ (1 << COLUMNS.index(syndrome)), True, False
    if bin(syndrome).count("1") == 1:
        return data, True, False
    return data, False, True
