# ------------------------------------------------------------------
# sha256.py   SHA-256 compression function and hash
# ------------------------------------------------------------------

import struct

WORD_MASK = 0xFFFFFFFF

# ------------------------------------------------------------------
# Constants, FIPS 180-4 sections 4.2.2 and 5.3.3
# ------------------------------------------------------------------

IV = (
    0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A,
    0x510E527F, 0x9B05688C, 0x1F83D9AB, 0x5BE0CD19,
)

ROUND_CONSTANTS = (
    0x428A2F98, 0x71374491, 0xB5C0FBCF, 0xE9B5DBA5, 0x3956C25B, 0x59F111F1, 0x923F82A4, 0xAB1C5ED5,
    0xD807AA98, 0x12835B01, 0x243185BE, 0x550C7DC3, 0x72BE5D74, 0x80DEB1FE, 0x9BDC06A7, 0xC19BF174,
    0xE49B69C1, 0xEFBE4786, 0x0FC19DC6, 0x240CA1CC, 0x2DE92C6F, 0x4A7484AA, 0x5CB0A9DC, 0x76F988DA,
    0x983E5152, 0xA831C66D, 0xB00327C8, 0xBF597FC7, 0xC6E00BF3, 0xD5A79147, 0x06CA6351, 0x14292967,
    0x27B70A85, 0x2E1B2138, 0x4D2C6DFC, 0x53380D13, 0x650A7354, 0x766A0ABB, 0x81C2C92E, 0x92722C85,
    0xA2BFE8A1, 0xA81A664B, 0xC24B8B70, 0xC76C51A3, 0xD192E819, 0xD6990624, 0xF40E3585, 0x106AA070,
    0x19A4C116, 0x1E376C08, 0x2748774C, 0x34B0BCB5, 0x391C0CB3, 0x4ED8AA4A, 0x5B9CCA4F, 0x682E6FF3,
    0x748F82EE, 0x78A5636F, 0x84C87814, 0x8CC70208, 0x90BEFFFA, 0xA4506CEB, 0xBEF9A3F7, 0xC67178F2,
)

BLOCK_BYTES = 64


def rotr(x, n):
    return ((x >> n) | (x << (32 - n))) & WORD_MASK


# ------------------------------------------------------------------
# Compression, FIPS 180-4 section 6.2.2
# ------------------------------------------------------------------

def compress(state, block):
    if len(state) != 8 or len(block) != BLOCK_BYTES:
        raise ValueError("compress takes 8 state words and a 64-byte block")

    # message schedule
    schedule = list(struct.unpack(">16I", block))
    for t in range(16, 64):
        w15 = schedule[t - 15]
        w2 = schedule[t - 2]
        sigma0 = rotr(w15, 7) ^ rotr(w15, 18) ^ (w15 >> 3)
        sigma1 = rotr(w2, 17) ^ rotr(w2, 19) ^ (w2 >> 10)
        schedule.append((sigma1 + schedule[t - 7] + sigma0 + schedule[t - 16]) & WORD_MASK)

    # 64 rounds
    a, b, c, d, e, f, g, h = state
    for t in range(64):
        big_sigma1 = rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25)
        choose = (e & f) ^ (~e & g)
        t1 = (h + big_sigma1 + choose + ROUND_CONSTANTS[t] + schedule[t]) & WORD_MASK
        big_sigma0 = rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22)
        majority = (a & b) ^ (a & c) ^ (b & c)
        t2 = (big_sigma0 + majority) & WORD_MASK
        h, g, f, e = g, f, e, (d + t1) & WORD_MASK
        d, c, b, a = c, b, a, (t1 + t2) & WORD_MASK

    # feed-forward
    return tuple((x + y) & WORD_MASK for x, y in zip(state, (a, b, c, d, e, f, g, h)))


# ------------------------------------------------------------------
# State and byte conversion
# ------------------------------------------------------------------

def state_bytes(state):
    return struct.pack(">8I", *state)


def bytes_state(value):
    return struct.unpack(">8I", value)


# ------------------------------------------------------------------
# Padding and full hash, FIPS 180-4 sections 5.1.1 and 6.2
# ------------------------------------------------------------------

def padding(length):
    zeros = (55 - length) % BLOCK_BYTES
    return b"\x80" + bytes(zeros) + struct.pack(">Q", 8 * length)


def sha256(message):
    message = bytes(message)
    padded = message + padding(len(message))
    state = IV
    for offset in range(0, len(padded), BLOCK_BYTES):
        state = compress(state, padded[offset:offset + BLOCK_BYTES])
    return state_bytes(state)
