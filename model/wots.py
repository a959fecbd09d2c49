# ------------------------------------------------------------------
# wots.py   WOTS+ chains, PRF and F over SHA-256
# ------------------------------------------------------------------

import dataclasses
import struct

from sha256 import IV, compress, padding, sha256, state_bytes

# ------------------------------------------------------------------
# Parameters, RFC 8391 sections 3.1.1 and 5.1
# ------------------------------------------------------------------

N          = 32
W          = 16
LOG_W      = 4
LEN_1      = 64
LEN_2      = 3
CHAINS     = LEN_1 + LEN_2
LAST_STEP  = W - 2

PRF_PREFIX = (3).to_bytes(N, "big")
F_PREFIX   = (0).to_bytes(N, "big")

# Second block of every PRF and F message, which is 96 bytes long
PAD_96     = padding(3 * N)


# ------------------------------------------------------------------
# Address, RFC 8391 section 2.5 (OTS hash address, type 0)
# ------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Address:
    layer: int
    tree: int
    ots: int
    chain: int = 0
    hash_address: int = 0
    key_and_mask: int = 0

    def to_bytes(self):
        return struct.pack(">IQIIIII", self.layer, self.tree, 0, self.ots,
                           self.chain, self.hash_address, self.key_and_mask)

    def at(self, chain, hash_address=0, key_and_mask=0):
        return dataclasses.replace(self, chain=chain, hash_address=hash_address,
                                   key_and_mask=key_and_mask)


def xor(left, right):
    return bytes(x ^ y for x, y in zip(left, right, strict=True))


# ------------------------------------------------------------------
# Digits and checksum, RFC 8391 section 3.1.5
# ------------------------------------------------------------------

def base_w(data, count):
    digits = []
    for byte in data:
        digits.append(byte >> 4)
        digits.append(byte & 0xF)
    return digits[:count]


def digits(digest):
    if len(digest) != N:
        raise ValueError("digest must be 32 bytes")
    message = base_w(digest, LEN_1)
    checksum = sum(W - 1 - d for d in message)
    checksum <<= 8 - (LEN_2 * LOG_W) % 8
    return message + base_w(checksum.to_bytes(2, "big"), LEN_2)


# ------------------------------------------------------------------
# Plain PRF and F, one SHA-256 of the whole message
# ------------------------------------------------------------------

def prf_plain(key, address):
    return sha256(PRF_PREFIX + key + address.to_bytes())


def f_plain(key, message):
    return sha256(F_PREFIX + key + message)


def chain_plain(value, first, steps, pub_seed, address):
    # RFC 8391 section 3.1.2, Algorithm 2, unrolled
    for hash_address in range(first, first + steps):
        key = prf_plain(pub_seed, address.at(address.chain, hash_address, 0))
        mask = prf_plain(pub_seed, address.at(address.chain, hash_address, 1))
        value = f_plain(key, xor(value, mask))
    return value


def keygen_plain(pub_seed, sk_seed, template):
    ends = []
    for i in range(CHAINS):
        secret = prf_plain(sk_seed, template.at(i))
        ends.append(chain_plain(secret, 0, W - 1, pub_seed, template.at(i)))
    return ends


# ------------------------------------------------------------------
# Engine order of compressions
# ------------------------------------------------------------------

class Engine:
    """One job's hashing, issued as the engine's lanes issue it and counted."""

    def __init__(self, template, pub_seed, sk_seed=None):
        self.template = template
        self.compressions = 0
        self.pub_midstate = self.compress(IV, PRF_PREFIX + pub_seed)
        self.sk_midstate = None
        if sk_seed is not None:
            self.sk_midstate = self.compress(IV, PRF_PREFIX + sk_seed)

    def compress(self, state, block):
        self.compressions += 1
        return compress(state, block)

    # PRF from a seed midstate
    def prf(self, midstate, address):
        return state_bytes(self.compress(midstate, address.to_bytes() + PAD_96))

    # F1 from the IV, then F2 from the F midstate
    def f(self, key, message):
        f_midstate = self.compress(IV, F_PREFIX + key)
        return state_bytes(self.compress(f_midstate, message + PAD_96))

    def secret_element(self, chain):
        return self.prf(self.sk_midstate, self.template.at(chain))

    def step(self, value, chain, hash_address):
        key = self.prf(self.pub_midstate, self.template.at(chain, hash_address, 0))
        mask = self.prf(self.pub_midstate, self.template.at(chain, hash_address, 1))
        return self.f(key, xor(value, mask))

    def chain(self, value, chain, first, last):
        for hash_address in range(first, last + 1):
            value = self.step(value, chain, hash_address)
        return value

    # Chain ends by operation
    def keygen(self):
        return [self.chain(self.secret_element(i), i, 0, LAST_STEP) for i in range(CHAINS)]

    def sign(self, digest):
        lengths = digits(digest)
        return [self.chain(self.secret_element(i), i, 0, lengths[i] - 1) for i in range(CHAINS)]

    def verify(self, digest, signature):
        if len(signature) != CHAINS:
            raise ValueError("signature must hold 67 chain values")
        lengths = digits(digest)
        return [self.chain(signature[i], i, lengths[i], LAST_STEP) for i in range(CHAINS)]


# ------------------------------------------------------------------
# Compressions per operation
# ------------------------------------------------------------------

def keygen_compressions():
    return 2 + CHAINS + 4 * CHAINS * (W - 1)


def sign_compressions(digest):
    return 2 + CHAINS + 4 * sum(digits(digest))


# Verification carries no SK_SEED, so only the PUB_SEED midstate is formed.
def verify_compressions(digest):
    return 1 + 4 * sum(W - 1 - b for b in digits(digest))
