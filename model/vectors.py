#!/usr/bin/env python3
# ------------------------------------------------------------------
# vectors.py   descriptor and chain-end vector files
# ------------------------------------------------------------------

import dataclasses
import pathlib
import sys

import wots
from sha256 import sha256

COMMAND       = "python3 model/vectors.py tests/cases"

OP_KEYGEN     = 0
OP_SIGN       = 1
OP_VERIFY     = 2
OP_ILLEGAL    = 3
OP_NAMES      = {OP_KEYGEN: "keygen", OP_SIGN: "sign", OP_VERIFY: "verify", OP_ILLEGAL: "op3"}

OUTPUT_BEATS  = 1 + 4 * wots.CHAINS
TERMINATOR    = "F" * 17
BEAT_MASK     = (1 << 64) - 1


# ------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------

@dataclasses.dataclass
class Job:
    op: int
    job_id: int
    address: wots.Address
    pub_seed: bytes
    sk_seed: bytes = None
    digest: bytes = None
    signature: list = None
    reserved: int = 0

    def run(self):
        engine = wots.Engine(self.address, self.pub_seed, self.sk_seed)
        if self.op == OP_KEYGEN:
            ends = engine.keygen()
        elif self.op == OP_SIGN:
            ends = engine.sign(self.digest)
        elif self.op == OP_VERIFY:
            ends = engine.verify(self.digest, self.signature)
        else:
            raise ValueError(f"op {self.op} has no chain ends")
        return ends, engine.compressions


@dataclasses.dataclass
class Dropped:
    """A malformed descriptor, as raw beats, that must give no output."""
    beats: list
    op: int
    job_id: int
    reason: str


# ------------------------------------------------------------------
# Beat packing, interface specification sections 2 to 4
# ------------------------------------------------------------------

def value_beats(value):
    if len(value) != wots.N:
        raise ValueError("a value is 32 bytes")
    return [int.from_bytes(value[k:k + 8], "big") for k in range(0, wots.N, 8)]


# The reserved field value is split over both reserved fields of the header.
def header_beats(op, job_id, address, reserved=0):
    beat0 = (op << 62) | (((reserved >> 32) & 0x3FFF) << 48) | (job_id << 32) | address.layer
    beat1 = address.tree
    beat2 = (address.ots << 32) | (reserved & 0xFFFFFFFF)
    return [beat0, beat1, beat2]


def descriptor_beats(job):
    beats = header_beats(job.op, job.job_id, job.address, job.reserved)
    beats += value_beats(job.pub_seed)
    if job.op == OP_KEYGEN:
        beats += value_beats(job.sk_seed)
    elif job.op == OP_SIGN:
        beats += value_beats(job.sk_seed) + value_beats(job.digest)
    elif job.op == OP_VERIFY:
        beats += value_beats(job.digest)
        for value in job.signature:
            beats += value_beats(value)
    return beats


def output_beats(job, ends):
    beats = [(job.op << 62) | (job.job_id << 32) | job.address.ots]
    for value in ends:
        beats += value_beats(value)
    return beats


def framed(beats):
    return [(k == len(beats) - 1, beat) for k, beat in enumerate(beats)]


# ------------------------------------------------------------------
# Seeds and digests
# ------------------------------------------------------------------

def label_value(label):
    return sha256(label.encode("ascii"))


def digest_from_digits(digits):
    return bytes((digits[k] << 4) | digits[k + 1] for k in range(0, len(digits), 2))


def corner_digest():
    # Eight 0s and forty 15s spread over the message, filled with 7s and 8s so that
    # the digit sum is 720 and the checksum is 0x0F0, which gives checksum digits 0, 15, 0.
    pattern = [0, 15, 15, 15, 15, 15, 7, 8]
    return digest_from_digits(pattern * 8)


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

ADDRESS_A     = wots.Address(layer=0x00000002, tree=0x00000012_3456789A, ots=0x00000007)
ADDRESS_B     = wots.Address(layer=0x80000001, tree=0xFEDCBA98_76543210, ots=0xC0000003)
ADDRESS_Z     = wots.Address(layer=0x00000000, tree=0x00000000_00000000, ots=0x00000000)
ADDRESS_M     = wots.Address(layer=0x00000005, tree=0x00000000_0000BEEF, ots=0x00010020)


def keygen_job(job_id, key_label, address, reserved=0):
    return Job(OP_KEYGEN, job_id, address,
               label_value(key_label + " PUB_SEED"), label_value(key_label + " SK_SEED"),
               reserved=reserved)


def sign_job(job_id, key_label, address, digest):
    return Job(OP_SIGN, job_id, address,
               label_value(key_label + " PUB_SEED"), label_value(key_label + " SK_SEED"),
               digest=digest)


def verify_job(job_id, key_label, address, digest, signature):
    return Job(OP_VERIFY, job_id, address, label_value(key_label + " PUB_SEED"),
               digest=digest, signature=signature)


def malformed_entries():
    entries = []

    # op 3 with a key generation body
    job = keygen_job(0x3D01, "malformed op3", ADDRESS_M)
    beats = descriptor_beats(job)
    beats[0] |= OP_ILLEGAL << 62
    entries.append(Dropped(framed(beats), OP_ILLEGAL, job.job_id, "op 3"))
    entries.append(keygen_job(0x3D02, "malformed valid 1", ADDRESS_M))

    # key generation cut after the first SK_SEED beat
    job = keygen_job(0x3D03, "malformed short", ADDRESS_M)
    beats = descriptor_beats(job)[:8]
    entries.append(Dropped(framed(beats), OP_KEYGEN, job.job_id, "8 beats of 11"))
    entries.append(keygen_job(0x3D04, "malformed valid 2", ADDRESS_M))

    # signing with one beat more, last only on the extra beat
    job = sign_job(0x3D05, "malformed long", ADDRESS_M, label_value("malformed long digest"))
    extra = int.from_bytes(label_value("malformed long extra")[:8], "big")
    beats = descriptor_beats(job) + [extra]
    entries.append(Dropped(framed(beats), OP_SIGN, job.job_id, "16 beats of 15"))
    entries.append(keygen_job(0x3D06, "malformed valid 3", ADDRESS_M))

    return entries


CASE_NOTES = {
    "keygen_a":    "key generation with key a",
    "keygen_b":    "key generation with key b, reserved bits set",
    "sign_a":      "signing of message a with key a",
    "verify_a":    "verification of the sign_a signature, ends equal keygen_a",
    "sign_zero":   "signing of a digest rich in digits 0 and 15",
    "verify_zero": "verification of the sign_zero signature",
    "malformed":   "op 3, short and long descriptors, each before a key generation",
}


def build_cases():
    cases = {}

    cases["keygen_a"] = [keygen_job(0x0A01, "key a", ADDRESS_A)]

    # Reserved bits are set here to check that the engine ignores them.
    cases["keygen_b"] = [keygen_job(0xB5A5, "key b", ADDRESS_B, reserved=0x2AAA_5A5A_A5A5)]

    digest_a = label_value("message a")
    sign_a = sign_job(0x0A02, "key a", ADDRESS_A, digest_a)
    cases["sign_a"] = [sign_a]
    signature_a, _ = sign_a.run()
    cases["verify_a"] = [verify_job(0x0A03, "key a", ADDRESS_A, digest_a, signature_a)]

    digest_zero = corner_digest()
    sign_zero = sign_job(0x2E01, "key zero", ADDRESS_Z, digest_zero)
    cases["sign_zero"] = [sign_zero]
    signature_zero, _ = sign_zero.run()
    cases["verify_zero"] = [verify_job(0x2E02, "key zero", ADDRESS_Z, digest_zero, signature_zero)]

    cases["malformed"] = malformed_entries()
    return cases


# ------------------------------------------------------------------
# File writing
# ------------------------------------------------------------------

def beat_line(last, data):
    if data < 0 or data > BEAT_MASK:
        raise ValueError("beat data exceeds 64 bits")
    return f"{int(last):1X}{data:016X}"


def beat_file(pairs):
    lines = [beat_line(last, data) for last, data in pairs]
    if TERMINATOR in lines:
        raise ValueError("a beat equals the end-of-file line")
    return "\n".join(lines + [TERMINATOR]) + "\n"


def render_case(entries):
    descriptor = []
    output = []
    summary = [f"# generated by {COMMAND}",
               f"# {'job':<4} {'op':<7} {'job_id':<7} {'beats':>6} {'compressions':>13}  result"]

    for index, entry in enumerate(entries):
        if isinstance(entry, Dropped):
            descriptor += entry.beats
            summary.append(f"  {index:<4} {OP_NAMES[entry.op]:<7} 0x{entry.job_id:04X}  "
                           f"{len(entry.beats):>6} {'-':>13}  dropped, {entry.reason}")
            continue

        ends, compressions = entry.run()
        beats = descriptor_beats(entry)
        descriptor += framed(beats)
        output += framed(output_beats(entry, ends))
        summary.append(f"  {index:<4} {OP_NAMES[entry.op]:<7} 0x{entry.job_id:04X}  "
                       f"{len(beats):>6} {compressions:>13}  {OUTPUT_BEATS} output beats")

    return beat_file(descriptor), beat_file(output), "\n".join(summary) + "\n"


def readme(names):
    rule = f"   {'=' * 13}  {'=' * 62}"
    rows = "\n".join(f"   {name:<13}  {CASE_NOTES[name]}" for name in names)
    return f"""\
.. generated by {COMMAND}

==========================
Pastorale-HBS test vectors
==========================

Every file in this folder is generated by the reference model, except the
files named tb_*, which belong to the testbench, the folder grid_em,
which holds the inputs of the grid script's current-density part, written
for it (Pastorale-HBS project checks, section 8), the folder spares,
which holds the spare check's bad inputs (section 12), the folder
mutants, which holds surviving mutants of the sign-off draws and the bad
inputs of their proofs as patches (section 13), the folder scan_order,
which holds the chain order check's netlists (section 11), and the folder
masks, which holds the generator of the mask comparison's cases (section
15). The files are
regenerated from the repository root with ``{COMMAND}``
and must not be edited by hand. The format is given in the Pastorale-HBS
reference model, section 3.

Each case has a descriptor file (NAME.desc), an expected output file
(NAME.end) and a summary (NAME.txt). The cases are listed below.

{rule}
   Case           Jobs
{rule}
{rows}
{rule}
"""


def write_cases(folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cases = build_cases()
    for name, entries in cases.items():
        descriptor, output, summary = render_case(entries)
        (folder / f"{name}.desc").write_text(descriptor)
        (folder / f"{name}.end").write_text(output)
        (folder / f"{name}.txt").write_text(summary)
    (folder / "README.rst").write_text(readme(cases))
    return sorted(cases)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(f"usage: {COMMAND.replace('tests/cases', 'FOLDER')}")
    for name in write_cases(sys.argv[1]):
        print(f"wrote {name}")
