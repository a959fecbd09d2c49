# ------------------------------------------------------------------
# test_model.py   checks of SHA-256, WOTS+ and the vectors
# ------------------------------------------------------------------

import filecmp
import hashlib
import pathlib
import random
import tempfile
import unittest

import registers
import sha256
import vectors
import wots

CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def words(text):
    return bytes.fromhex(text.replace(" ", ""))


# ------------------------------------------------------------------
# SHA-256
# ------------------------------------------------------------------

class Sha256Test(unittest.TestCase):

    # NIST example values for FIPS 180-4, SHA-256 one-block and two-block messages
    def test_one_block_example(self):
        expected = words("ba7816bf 8f01cfea 414140de 5dae2223 b00361a3 96177a9c b410ff61 f20015ad")
        self.assertEqual(sha256.sha256(b"abc"), expected)

    def test_two_block_example(self):
        message = b"abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq"
        padded = message + sha256.padding(len(message))
        self.assertEqual(len(padded), 128)

        first = sha256.compress(sha256.IV, padded[:64])
        expected_first = words("85e655d6 417a1795 3363376a 624cde5c 76e09589 cac5f811 cc4b32c1 f20e533a")
        self.assertEqual(sha256.state_bytes(first), expected_first)

        expected = words("248d6a61 d20638b8 e5c02693 0c3e6039 a33ce459 64ff2167 f6ecedd4 19db06c1")
        self.assertEqual(sha256.state_bytes(sha256.compress(first, padded[64:])), expected)
        self.assertEqual(sha256.sha256(message), expected)

    def test_against_library(self):
        source = random.Random(1804)
        lengths = [0, 1, 31, 32, 55, 56, 57, 63, 64, 65, 96, 119, 120, 128, 1000]
        lengths += [source.randrange(0, 600) for _ in range(40)]
        for length in lengths:
            message = source.randbytes(length)
            with self.subTest(length=length):
                self.assertEqual(sha256.sha256(message), hashlib.sha256(message).digest())

    def test_block_size_checked(self):
        with self.assertRaises(ValueError):
            sha256.compress(sha256.IV, bytes(63))


# ------------------------------------------------------------------
# WOTS+
# ------------------------------------------------------------------

ADDRESS = wots.Address(layer=0x01020304, tree=0x1112131415161718, ots=0x21222324)


class WotsTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.pub_seed = vectors.label_value("test PUB_SEED")
        cls.sk_seed = vectors.label_value("test SK_SEED")

    def engine(self):
        return wots.Engine(ADDRESS, self.pub_seed, self.sk_seed)

    # Address and padding layout
    def test_address_bytes(self):
        expected = words("01020304 11121314 15161718 00000000 21222324 00000005 00000009 00000001")
        self.assertEqual(ADDRESS.at(5, 9, 1).to_bytes(), expected)

    def test_padding_block(self):
        expected = words("80000000 00000000 00000000 00000000 00000000 00000000 00000000 00000300")
        self.assertEqual(wots.PAD_96, expected)

    # Engine order against plain hashing
    def test_prf_matches_plain(self):
        source = random.Random(8391)
        for _ in range(20):
            key = source.randbytes(32)
            address = wots.Address(source.getrandbits(32), source.getrandbits(64), source.getrandbits(32),
                                   source.randrange(67), source.randrange(16), source.randrange(2))
            engine = wots.Engine(ADDRESS, key)
            self.assertEqual(engine.prf(engine.pub_midstate, address), wots.prf_plain(key, address))

    def test_f_matches_plain(self):
        source = random.Random(51)
        engine = self.engine()
        for _ in range(20):
            key = source.randbytes(32)
            message = source.randbytes(32)
            self.assertEqual(engine.f(key, message), wots.f_plain(key, message))

    def test_secret_element(self):
        engine = self.engine()
        for chain in (0, 1, 66):
            expected = wots.prf_plain(self.sk_seed, ADDRESS.at(chain, 0, 0))
            self.assertEqual(engine.secret_element(chain), expected)

    def test_keygen_matches_plain(self):
        self.assertEqual(self.engine().keygen(), wots.keygen_plain(self.pub_seed, self.sk_seed, ADDRESS))

    # Digits and checksum
    def test_digits_of_extremes(self):
        self.assertEqual(wots.digits(bytes(32)), [0] * 64 + [3, 12, 0])
        self.assertEqual(wots.digits(b"\xff" * 32), [15] * 64 + [0, 0, 0])

    def test_digits_of_counting_digest(self):
        digest = bytes(range(0x01, 0x100, 0x22))[:8] * 4
        message = [d for byte in digest for d in (byte >> 4, byte & 15)]
        checksum = sum(15 - d for d in message)
        self.assertEqual(wots.digits(digest), message + [checksum >> 8, (checksum >> 4) & 15, checksum & 15])

    def test_corner_digest(self):
        lengths = wots.digits(vectors.corner_digest())
        self.assertGreaterEqual(lengths[:64].count(0), 4)
        self.assertGreaterEqual(lengths[:64].count(15), 4)
        self.assertEqual(lengths[64:], [0, 15, 0])

    # Chain rules
    def test_chain_without_step(self):
        engine = self.engine()
        count = engine.compressions
        value = vectors.label_value("start")
        self.assertEqual(engine.chain(value, 3, 15, 14), value)
        self.assertEqual(engine.compressions, count)

    def test_chain_split(self):
        engine = self.engine()
        start = engine.secret_element(7)
        whole = engine.chain(start, 7, 0, 14)
        for split in (1, 8, 14):
            self.assertEqual(engine.chain(engine.chain(start, 7, 0, split - 1), 7, split, 14), whole)

    # Compression counts
    def test_keygen_compressions(self):
        engine = self.engine()
        engine.keygen()
        self.assertEqual(engine.compressions, 4089)
        self.assertEqual(wots.keygen_compressions(), 4089)

    def test_sign_verify_compressions(self):
        digest = vectors.label_value("count")
        signer = self.engine()
        signature = signer.sign(digest)
        verifier = wots.Engine(ADDRESS, self.pub_seed)
        verifier.verify(digest, signature)
        self.assertEqual(signer.compressions, wots.sign_compressions(digest))
        self.assertEqual(verifier.compressions, wots.verify_compressions(digest))
        self.assertEqual(signer.compressions + verifier.compressions, 4089 + 1)

    # Signature round trip
    def test_verify_gives_public_key(self):
        public_key = self.engine().keygen()
        for label in ("round trip", None):
            digest = vectors.corner_digest() if label is None else vectors.label_value(label)
            signature = self.engine().sign(digest)
            ends = wots.Engine(ADDRESS, self.pub_seed).verify(digest, signature)
            self.assertEqual(ends, public_key)

    def test_wrong_digest_fails(self):
        public_key = self.engine().keygen()
        digest = vectors.label_value("right")
        signature = self.engine().sign(digest)
        wrong = bytes([digest[0] ^ 0x10]) + digest[1:]
        self.assertNotEqual(wots.Engine(ADDRESS, self.pub_seed).verify(wrong, signature), public_key)


# ------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------

DESCRIPTOR_LENGTHS = {vectors.OP_KEYGEN: 11, vectors.OP_SIGN: 15, vectors.OP_VERIFY: 279}


def read_beats(path):
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != vectors.TERMINATOR:
        raise AssertionError(f"{path.name} does not end with the end-of-file line")
    beats = []
    for number, line in enumerate(lines[:-1], 1):
        if len(line) != 17 or line[0] not in "01" or line == vectors.TERMINATOR:
            raise AssertionError(f"{path.name} line {number} is not a beat: {line!r}")
        beats.append((line[0] == "1", int(line[1:], 16)))
    return beats


def split_at_last(beats):
    groups = [[]]
    for last, data in beats:
        groups[-1].append(data)
        if last:
            groups.append([])
    if groups[-1]:
        raise AssertionError("beats after the last job_last")
    return groups[:-1]


def value_at(beats, first):
    return b"".join(beat.to_bytes(8, "big") for beat in beats[first:first + 4])


def intake(descriptor):
    """Decode one descriptor as the interface specification reads it, None if malformed."""
    op = descriptor[0] >> 62
    if op == vectors.OP_ILLEGAL or len(descriptor) != DESCRIPTOR_LENGTHS[op]:
        return None
    address = wots.Address(layer=descriptor[0] & 0xFFFFFFFF, tree=descriptor[1], ots=descriptor[2] >> 32)
    job_id = (descriptor[0] >> 32) & 0xFFFF
    pub_seed = value_at(descriptor, 3)
    return op, job_id, address, pub_seed, descriptor


def expected_output(op, job_id, address, pub_seed, descriptor):
    if op == vectors.OP_VERIFY:
        engine = wots.Engine(address, pub_seed)
        signature = [value_at(descriptor, 11 + 4 * i) for i in range(67)]
        ends = engine.verify(value_at(descriptor, 7), signature)
    else:
        engine = wots.Engine(address, pub_seed, value_at(descriptor, 7))
        ends = engine.keygen() if op == vectors.OP_KEYGEN else engine.sign(value_at(descriptor, 11))
    beats = [(op << 62) | (job_id << 32) | address.ots]
    for value in ends:
        beats += [int.from_bytes(value[k:k + 8], "big") for k in range(0, 32, 8)]
    return beats


# Folders of cases that other checks write for themselves
OWN_FOLDERS = ("grid_em", "spares", "mutants", "scan_order", "masks")


class VectorTest(unittest.TestCase):

    def test_committed_vectors_match_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            vectors.write_cases(folder)
            generated = sorted(p.name for p in pathlib.Path(folder).iterdir())
            committed = sorted(p.name for p in CASES_FOLDER.iterdir()
                               if not p.name.startswith("tb_") and p.name not in OWN_FOLDERS)
            self.assertEqual(committed, generated, "stale or missing files, rerun " + vectors.COMMAND)
            _, mismatch, errors = filecmp.cmpfiles(folder, CASES_FOLDER, generated, shallow=False)
            self.assertEqual(mismatch + errors, [], "files differ from the generator, rerun " + vectors.COMMAND)

    # The decoder here is written apart from the encoder in the generator.
    def test_files_decode_to_their_outputs(self):
        for name in vectors.CASE_NOTES:
            with self.subTest(case=name):
                descriptors = split_at_last(read_beats(CASES_FOLDER / f"{name}.desc"))
                outputs = split_at_last(read_beats(CASES_FOLDER / f"{name}.end"))
                jobs = [job for job in map(intake, descriptors) if job is not None]
                self.assertEqual(len(outputs), len(jobs))
                for job, output in zip(jobs, outputs):
                    self.assertEqual(len(output), 269)
                    self.assertEqual(output, expected_output(*job))

    def test_last_flags(self):
        for name in vectors.CASE_NOTES:
            beats = read_beats(CASES_FOLDER / f"{name}.end")
            flags = [k for k, (last, _) in enumerate(beats) if last]
            self.assertEqual(flags, [269 * j + 268 for j in range(len(beats) // 269)], name)
            self.assertEqual(len(beats) % 269, 0, name)

    def test_verify_a_gives_keygen_a(self):
        keygen = read_beats(CASES_FOLDER / "keygen_a.end")
        verify = read_beats(CASES_FOLDER / "verify_a.end")
        self.assertEqual(verify[1:], keygen[1:])
        self.assertNotEqual(verify[0], keygen[0])

    def test_malformed_case(self):
        descriptors = split_at_last(read_beats(CASES_FOLDER / "malformed.desc"))
        decoded = [intake(d) for d in descriptors]
        self.assertEqual([job is None for job in decoded], [True, False] * 3)
        self.assertEqual([d[0] >> 62 for d in descriptors[0::2]], [3, 0, 1])
        self.assertEqual([len(d) for d in descriptors[0::2]], [11, 8, 16])
        outputs = split_at_last(read_beats(CASES_FOLDER / "malformed.end"))
        self.assertEqual([(o[0] >> 32) & 0xFFFF for o in outputs], [0x3D02, 0x3D04, 0x3D06])


# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

def output_header(op, job_id, ots=0):
    return (op << 62) | (job_id << 32) | ots


class RegisterTest(unittest.TestCase):

    def setUp(self):
        self.core = registers.Registers()

    def last_job(self):
        return self.core.read_register(registers.LAST_JOB)

    def test_id_revision_4(self):
        self.assertEqual(registers.REVISION, 4)
        self.assertEqual(self.core.read_register(registers.ID), 0x48425304)
        self.assertEqual(self.core.read_register(registers.ID) & 0xFF, registers.REVISION)
        self.assertEqual(self.core.read_register(registers.ID) >> 8, 0x484253)
        self.core.write_register(registers.ID, 0)
        self.core.core_reset()
        self.assertEqual(self.core.read_register(registers.ID), 0x48425304)

    def test_id_revision_3(self):
        core = registers.Registers(revision=3)
        self.assertEqual(core.read_register(registers.ID), 0x48425303)
        core.write_register(registers.ID, 0)
        core.core_reset()
        self.assertEqual(core.read_register(registers.ID), 0x48425303)

    def test_unknown_revision(self):
        for revision in (1, 2, 5):
            with self.subTest(revision=revision):
                with self.assertRaises(ValueError):
                    registers.Registers(revision=revision)

    def test_reset_values(self):
        for revision, id_value in registers.ID_VALUES.items():
            core = registers.Registers(revision=revision)
            for address in range(0, 0x100, 4):
                expected = id_value if address == registers.ID else 0
                self.assertEqual(core.read_register(address), expected, f"revision {revision}, address {address:02X}")

    # LAST_JOB from the header beats of the committed vectors
    def test_last_job_of_every_case(self):
        for name in vectors.CASE_NOTES:
            with self.subTest(case=name):
                core = registers.Registers()
                descriptors = split_at_last(read_beats(CASES_FOLDER / f"{name}.desc"))
                outputs = iter(split_at_last(read_beats(CASES_FOLDER / f"{name}.end")))
                expected = 0
                for descriptor in descriptors:
                    job = intake(descriptor)
                    core.step(accepted=job is not None)
                    if job is not None:
                        header = next(outputs)[0]
                        core.finish_job(header, 1000)
                        op, job_id = job[0], job[1]
                        expected = (op << 16) | job_id
                    self.assertEqual(core.read_register(registers.LAST_JOB), expected)
                dropped = core.read_register(registers.JOBS_DROPPED)
                self.assertEqual(core.read_register(registers.JOBS_OUT), len(descriptors) - dropped)

    def test_last_job_fields(self):
        self.core.finish_job(output_header(2, 0xB5A5, 0xC0000003), 10)
        self.assertEqual(self.last_job(), 0x0002B5A5)
        self.core.finish_job(output_header(1, 0xFFFF, 0xFFFFFFFF), 10)
        self.assertEqual(self.last_job(), 0x0001FFFF)
        for address in range(0x34, 0x100, 4):
            self.assertEqual(self.core.read_register(address), 0, f"address {address:02X}")

    def test_malformed_keeps_last_job(self):
        self.core.finish_job(output_header(0, 0x3D02), 10)
        for _ in range(3):
            self.core.step(accepted=False)
            self.assertEqual(self.last_job(), 0x00003D02)
        self.assertEqual(self.core.read_register(registers.JOBS_DROPPED), 3)
        self.assertEqual(self.core.read_register(registers.STATUS), registers.DROPPED)

    def test_read_only(self):
        self.core.finish_job(output_header(1, 0x0A02), 10)
        for address in (registers.LAST_JOB, registers.JOBS_OUT, registers.LAST_CYCLES, registers.ID):
            self.core.write_register(address, 0xFFFFFFFF)
        self.assertEqual(self.last_job(), 0x00010A02)
        self.assertEqual(self.core.read_register(registers.JOBS_OUT), 1)
        self.assertEqual(self.core.read_register(registers.LAST_CYCLES), 10)

    def test_clear_and_core_reset(self):
        self.core.write_register(registers.SCRATCH, 0x5A5A0002)
        self.core.finish_job(output_header(2, 0x2E02), 7035)
        self.core.write_register(registers.CONTROL, registers.CLEAR | registers.HOLD)
        self.assertEqual(self.last_job(), 0)
        self.assertEqual(self.core.read_register(registers.JOBS_OUT), 0)
        self.assertEqual(self.core.read_register(registers.LAST_CYCLES), 0)
        self.assertEqual(self.core.read_register(registers.CONTROL), registers.HOLD)
        self.assertEqual(self.core.read_register(registers.SCRATCH), 0x5A5A0002)

        self.core.finish_job(output_header(0, 0x7201), 23743)
        self.assertEqual(self.last_job(), 0x00007201)
        self.core.core_reset()
        self.assertEqual(self.last_job(), 0)
        self.assertEqual(self.core.read_register(registers.SCRATCH), 0)

    # Contention outcomes, interface specification section 9
    def clear_at(self, offset):
        core = registers.Registers()
        core.finish_job(output_header(2, 0x7C01), 100)
        core.idle(5)
        for cycle in range(offset + 1):
            access = registers.Access(True, registers.CONTROL, registers.CLEAR) if cycle == offset else None
            core.step(access, finish=registers.Finish(output_header(2, 0x7C02), 200) if cycle == 0 else None)
        core.idle(4)
        return [core.read_register(address) for address in (registers.JOBS_OUT, registers.LAST_JOB, registers.LAST_CYCLES)]

    def test_clear_before_counting_cycle(self):
        for offset in (0, 1):
            with self.subTest(offset=offset):
                self.assertEqual(self.clear_at(offset), [1, 0x00027C02, 200])

    # After an early clear the three read 0 up to the counting cycle and the job after it
    def test_reads_after_early_clear(self):
        self.core.finish_job(output_header(2, 0x7C01), 100)
        self.core.step(registers.Access(True, registers.CONTROL, registers.CLEAR),
                       finish=registers.Finish(output_header(2, 0x7C02), 200))
        reads = [self.core.step(registers.Access(False, address))
                 for address in (registers.LAST_JOB, registers.JOBS_OUT, registers.LAST_CYCLES, registers.LAST_JOB)]
        self.assertEqual(reads, [0, 0, 200, 0x00027C02])

    def test_clear_in_counting_cycle(self):
        self.assertEqual(self.clear_at(registers.COUNT_DELAY), [0, 0, 0])
        self.assertEqual(self.clear_at(registers.COUNT_DELAY + 1), [0, 0, 0])

    def test_read_in_counting_cycle(self):
        self.core.finish_job(output_header(2, 0x7C01), 100)
        reads = []
        for cycle in range(5):
            finish = registers.Finish(output_header(1, 0x7C02), 200) if cycle == 0 else None
            reads.append(self.core.step(registers.Access(False, registers.LAST_JOB), finish=finish))
        self.assertEqual(reads, [0x00027C01] * 3 + [0x00017C02] * 2)

    def test_drop_and_status_clear_in_one_cycle(self):
        self.core.step(registers.Access(True, registers.STATUS, registers.DROPPED), accepted=False)
        self.assertEqual(self.core.read_register(registers.STATUS), registers.DROPPED)

    def test_counters_wrap(self):
        self.core.jobs_out = registers.WORD_MASK
        self.core.finish_job(output_header(0, 1), 1)
        self.assertEqual(self.core.read_register(registers.JOBS_OUT), 0)


# STATUS.waited, interface specification sections 5.2 and 9
class WaitedTest(unittest.TestCase):

    def setUp(self):
        self.core = registers.Registers()

    def status(self):
        return self.core.read_register(registers.STATUS)

    def wait(self, access=None):
        return self.core.step(access, job_valid=True, job_ready=False)

    def test_set_at_the_end_of_the_cycle(self):
        self.assertEqual(self.wait(registers.Access(False, registers.STATUS)), 0)
        self.assertEqual(self.status(), registers.WAITED)

    def test_no_set_without_a_wait(self):
        self.core.step(job_valid=True, job_ready=True)
        self.core.step(job_valid=False, job_ready=False)
        self.core.step(job_valid=False, job_ready=True)
        self.assertEqual(self.status(), 0)

    def test_clear(self):
        self.wait()
        self.core.write_register(registers.STATUS, registers.WAITED)
        self.assertEqual(self.status(), 0)

    def test_clear_in_the_cycle_of_a_wait(self):
        self.wait()
        self.wait(registers.Access(True, registers.STATUS, registers.WAITED))
        self.assertEqual(self.status(), registers.WAITED)

    def test_clear_in_the_cycle_after_a_wait(self):
        self.wait()
        self.core.step(registers.Access(True, registers.STATUS, registers.WAITED), job_valid=True, job_ready=True)
        self.assertEqual(self.status(), 0)

    def test_writes_of_0_leave_it(self):
        self.wait()
        for data in (0, ~registers.WAITED & registers.WORD_MASK):
            self.core.write_register(registers.STATUS, data)
            self.assertEqual(self.status(), registers.WAITED)

    def test_bits_8_and_9_clear_independently(self):
        self.core.step(accepted=False, job_valid=True, job_ready=False)
        self.assertEqual(self.status(), registers.DROPPED | registers.WAITED)
        self.core.write_register(registers.STATUS, registers.DROPPED)
        self.assertEqual(self.status(), registers.WAITED)
        self.core.step(accepted=False)
        self.core.write_register(registers.STATUS, registers.WAITED)
        self.assertEqual(self.status(), registers.DROPPED)

    def test_counter_clear_leaves_it(self):
        self.wait()
        self.core.write_register(registers.CONTROL, registers.CLEAR)
        self.assertEqual(self.status(), registers.WAITED)

    def test_core_reset(self):
        self.wait()
        self.core.core_reset()
        self.assertEqual(self.status(), 0)
        # job_ready is still low in the first cycle after the core leaves reset
        self.wait()
        self.assertEqual(self.status(), registers.WAITED)

    def test_revision_3_reads_0(self):
        core = registers.Registers(revision=3)
        core.step(job_valid=True, job_ready=False)
        self.assertEqual(core.read_register(registers.STATUS), 0)


if __name__ == "__main__":
    unittest.main()
