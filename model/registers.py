# ------------------------------------------------------------------
# registers.py   register map and counters of the core
# ------------------------------------------------------------------

import dataclasses

# ------------------------------------------------------------------
# Register map, interface specification section 5.2
# ------------------------------------------------------------------

ID            = 0x00
HSTATUS       = 0x04
CONTROL       = 0x10
STATUS        = 0x14
JOBS_IN       = 0x18
JOBS_OUT      = 0x1C
JOBS_DROPPED  = 0x20
COMPRESSIONS  = 0x24
LAST_CYCLES   = 0x28
SCRATCH       = 0x2C
LAST_JOB      = 0x30

HOST_REGISTERS = (ID, HSTATUS)

# Revision 3 is release 2.0 and revision 4 release 2.1, which adds STATUS
# bit 9 (waited). ID_VALUE and REVISION are those of the newest.
ID_VALUES     = {3: 0x48425303, 4: 0x48425304}
REVISION      = 4
ID_VALUE      = ID_VALUES[REVISION]

HOLD          = 1 << 0
CLEAR         = 1 << 1
DROPPED       = 1 << 8
WAITED        = 1 << 9

WORD_MASK     = 0xFFFFFFFF

# A job is counted in the second core cycle after its last output beat.
COUNT_DELAY   = 2


def last_job_value(header):
    """LAST_JOB after the job whose output header beat is given."""
    op = header >> 62
    job_id = (header >> 32) & 0xFFFF
    return (op << 16) | job_id


@dataclasses.dataclass
class Access:
    write: bool
    address: int
    data: int = 0


@dataclasses.dataclass
class Finish:
    header: int
    cycles: int


# ------------------------------------------------------------------
# Register file
# ------------------------------------------------------------------

class Registers:
    """The registers as the host sees them, stepped one core cycle at a time.

    A read takes the value from the start of its cycle. A write, the events
    of the cycle and a job counted in it all take effect at its end, and a
    counter clear in the same cycle wins over the events.
    """

    def __init__(self, revision=REVISION):
        if revision not in ID_VALUES:
            raise ValueError(f"no register map of revision {revision}")
        self.revision = revision
        self.cycle = 0
        self.core_in_reset = False
        self.contexts_busy = 0
        self.output_active = False
        self.core_reset()

    def core_reset(self):
        self.control = 0
        self.dropped = False
        self.waited = False
        self.jobs_in = 0
        self.jobs_out = 0
        self.jobs_dropped = 0
        self.compressions = 0
        self.last_cycles = 0
        self.last_job = 0
        self.scratch = 0
        self.finishing = []

    def clear_counters(self):
        self.jobs_in = 0
        self.jobs_out = 0
        self.jobs_dropped = 0
        self.compressions = 0
        self.last_cycles = 0
        self.last_job = 0

    def status(self):
        value = (self.contexts_busy & 3) | (int(self.output_active) << 2)
        if self.dropped:
            value |= DROPPED
        if self.waited and self.revision >= 4:
            value |= WAITED
        return value

    def read(self, address):
        word = address & 0xFC
        values = {
            ID:           ID_VALUES[self.revision],
            HSTATUS:      int(self.core_in_reset),
            CONTROL:      self.control,
            STATUS:       self.status(),
            JOBS_IN:      self.jobs_in,
            JOBS_OUT:     self.jobs_out,
            JOBS_DROPPED: self.jobs_dropped,
            COMPRESSIONS: self.compressions,
            LAST_CYCLES:  self.last_cycles,
            SCRATCH:      self.scratch,
            LAST_JOB:     self.last_job,
        }
        return values.get(word, 0) & WORD_MASK

    # One core cycle
    def step(self, access=None, accepted=None, compressions=0, finish=None, job_valid=False, job_ready=True):
        """Runs one cycle and returns the read data of access, None for a write or no access.

        accepted is None, or True for a well-formed descriptor whose last beat
        was taken in this cycle and False for a malformed one. finish is the
        Finish of a job whose last output beat was transferred in this cycle.
        job_valid and job_ready are the ports in this cycle.
        """
        read_data = None
        if access is not None and not access.write:
            read_data = self.read(access.address)

        counted = [entry for due, entry in self.finishing if due == self.cycle]
        self.finishing = [(due, entry) for due, entry in self.finishing if due != self.cycle]
        if finish is not None:
            self.finishing.append((self.cycle + COUNT_DELAY, finish))

        word = None if access is None or not access.write else access.address & 0xFC
        clear = word == CONTROL and access.data & CLEAR

        # events of the cycle
        if not clear:
            if accepted is not None:
                self.jobs_in = (self.jobs_in + 1) & WORD_MASK
                if not accepted:
                    self.jobs_dropped = (self.jobs_dropped + 1) & WORD_MASK
            self.compressions = (self.compressions + compressions) & WORD_MASK
            for entry in counted:
                self.jobs_out = (self.jobs_out + 1) & WORD_MASK
                self.last_cycles = entry.cycles & WORD_MASK
                self.last_job = last_job_value(entry.header)

        # write of the cycle
        if word == CONTROL:
            self.control = access.data & HOLD
            if clear:
                self.clear_counters()
        elif word == STATUS:
            if access.data & DROPPED:
                self.dropped = False
            if access.data & WAITED:
                self.waited = False
        elif word == SCRATCH:
            self.scratch = access.data & WORD_MASK

        # A drop or a waiting beat sets its flag even when a write clears it
        # in the same cycle.
        if accepted is False:
            self.dropped = True
        if job_valid and not job_ready:
            self.waited = True

        self.cycle += 1
        return read_data

    # Whole accesses and jobs, each in cycles of their own
    def idle(self, cycles=1):
        for _ in range(cycles):
            self.step()

    def read_register(self, address):
        return self.step(Access(False, address))

    def write_register(self, address, data):
        self.step(Access(True, address, data))

    def finish_job(self, header, cycles):
        """Last output beat, then the cycles up to and including the counting cycle."""
        self.step(finish=Finish(header, cycles))
        self.idle(COUNT_DELAY)
