import re
from dataclasses import dataclass, replace
from pathlib import Path as FilePath

import numpy as np

PACKAGE = FilePath(__file__).resolve().parent.parent / "rtl" / "common" / "srch_pkg.sv"


def package_value(name):
    """Integer parameter of the RTL package, so that the model follows the build."""
    match = re.search(rf"localparam int {name} = (\d+);", PACKAGE.read_text())
    assert match, f"{name} is not in {PACKAGE.name}"
    return int(match.group(1))


LANES = package_value("LANES")
TRACK_SETS = package_value("TRACK_SETS")
SLICES = package_value("SLICES")
FINGERS = package_value("FINGERS")
CANDIDATES = package_value("CANDIDATES")

PERIOD_CHIPS = 98304
PN_PERIOD = 32768
BLOCK_CHIPS = 256
BLOCK_READY = 262

LC_BITS = 42
PN_BITS = 15
LC_TAPS = 0x0A8E6F04EF
PNI_TAPS = 0x23A1
PNQ_TAPS = 0x1C79
PNI_START = 0x5C95
PNQ_START = 0x5D79
LC_SLEW = 0x20547378277
PNI_SLEW = 0x51D0
PNQ_SLEW = 0x4E3C

RPT_PEAK = 1
RPT_ASSIGN = 2
RPT_POSITION = 3
RPT_LOST = 4

ENERGY_BITS = 28
TRACK_ENERGY_BITS = 24
FINGER_ENERGY_SHIFT = 12


def offsets(lanes=LANES):
    return lanes // 2


def job_chips(lanes=LANES):
    return lanes // 4


def hypothesis_cycles(lanes=LANES):
    return 256 // lanes


# bit fields, least significant first

def pack(layout, values):
    word = 0
    shift = 0
    for name, width in layout:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << shift
        shift += width
    return word


def unpack(layout, word):
    values = {}
    for name, width in layout:
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values


CODE_STATE_LAYOUT = [("lc_state", 42), ("pni_state", 15), ("pnq_state", 15), ("pn_count", 15), ("pass_id", 2)]
JOB_LAYOUT = [("mask", 42), ("delay", 11), ("skip", 9), ("pass_id", 2), ("nsym", 2), ("threshold", 32), ("tag", 13)]
PEAK_LAYOUT = [("energy", 28), ("walsh", 6), ("antenna", 1), ("offset", 3), ("empty", 1), ("last", 1), ("tag", 13)]
USER_LAYOUT = [("mask", 42), ("start", 10), ("jobs", 6), ("nsym", 2), ("thr_sel", 2), ("spare", 2)]
FINGER_LAYOUT = [("user", 7), ("carrier", 1), ("antenna", 1), ("position", 14), ("misses", 2), ("energy", 16), ("spare", 23)]


@dataclass(frozen=True)
class CodeState:
    pn_count: int
    pni_state: int
    pnq_state: int
    lc_state: int
    pass_id: int = 0

    def pack(self):
        return pack(CODE_STATE_LAYOUT, self.__dict__)

    @classmethod
    def unpack(cls, word):
        return cls(**unpack(CODE_STATE_LAYOUT, word))


@dataclass(frozen=True)
class Job:
    mask: int
    delay: int
    skip: int
    nsym: int
    threshold: int
    tag: int = 0
    pass_id: int = 0

    def pack(self):
        return pack(JOB_LAYOUT, self.__dict__)

    @classmethod
    def unpack(cls, word):
        return cls(**unpack(JOB_LAYOUT, word))


@dataclass(frozen=True)
class Peak:
    energy: int
    walsh: int
    antenna: int
    offset: int
    empty: int
    last: int
    tag: int

    def pack(self):
        return pack(PEAK_LAYOUT, self.__dict__)

    @classmethod
    def unpack(cls, word):
        return cls(**unpack(PEAK_LAYOUT, word))


@dataclass(frozen=True)
class User:
    mask: int
    start: int
    jobs: int
    nsym: int
    thr_sel: int = 0

    def pack(self):
        return pack(USER_LAYOUT, self.__dict__)


@dataclass(frozen=True)
class Finger:
    user: int
    carrier: int
    antenna: int
    position: int
    misses: int = 0
    energy: int = 0

    def pack(self):
        return pack(FINGER_LAYOUT, self.__dict__)


# code generators

def parity(value):
    return value.bit_count() & 1


def lfsr_step(state, taps, bits):
    return (state >> 1) | (parity(state & taps) << (bits - 1))


def lc_unstep(state):
    earlier = (state << 1) & ((1 << LC_BITS) - 1)
    return earlier | ((state >> (LC_BITS - 1)) ^ parity(earlier & LC_TAPS))


def slew(mask, steps, slew_word, bits):
    """Mask for the code `steps` chips later (negative: earlier)."""
    top = bits - 1
    for _ in range(steps):
        mask = (mask >> 1) ^ (slew_word if mask & 1 else 0)
    for _ in range(-steps):
        high = (mask >> top) & 1
        mask = ((mask ^ (slew_word if high else 0)) << 1) | high
    return mask


def _gf2_apply(columns, vector):
    result = 0
    index = 0
    while vector:
        if vector & 1:
            result ^= columns[index]
        vector >>= 1
        index += 1
    return result


def _gf2_product(left, right):
    return [_gf2_apply(left, column) for column in right]


_LC_FORWARD = [[lfsr_step(1 << i, LC_TAPS, LC_BITS) for i in range(LC_BITS)]]
_LC_BACKWARD = [[lc_unstep(1 << i) for i in range(LC_BITS)]]


def lc_state(lc0, chip):
    """Long-code state at a chip, given the state at chip 0."""
    powers = _LC_FORWARD if chip >= 0 else _LC_BACKWARD
    steps = abs(chip)
    level = 0
    state = lc0
    while steps:
        if level == len(powers):
            powers.append(_gf2_product(powers[-1], powers[-1]))
        if steps & 1:
            state = _gf2_apply(powers[level], state)
        steps >>= 1
        level += 1
    return state


def _pn_states(start, taps):
    states = np.empty(PN_PERIOD, dtype=np.int64)
    state = start
    for count in range(PN_PERIOD):
        states[count] = state
        state = lfsr_step(state, taps, PN_BITS)
    return states


PNI_STATES = _pn_states(PNI_START, PNI_TAPS)
PNQ_STATES = _pn_states(PNQ_START, PNQ_TAPS)

# the inserted zero
PNI_CODE = (PNI_STATES & 1).astype(np.uint8)
PNQ_CODE = (PNQ_STATES & 1).astype(np.uint8)
PNI_CODE[PN_PERIOD - 1] = 0
PNQ_CODE[PN_PERIOD - 1] = 0


def long_code_bits(lc0, first, count):
    """Long-code register output (bit 0) for chips first to first + count - 1."""
    bits = np.empty(count, dtype=np.uint8)
    state = lc_state(lc0, first)
    for index in range(count):
        bits[index] = state & 1
        state = lfsr_step(state, LC_TAPS, LC_BITS)
    return bits


def user_long_code(mask, lc0, first, count):
    base = long_code_bits(lc0, first, count + LC_BITS - 1)
    code = np.zeros(count, dtype=np.uint8)
    for bit in range(LC_BITS):
        if (mask >> bit) & 1:
            code ^= base[bit:bit + count]
    return code


def spreading_code(mask, lc0, first, count):
    """a_I and a_Q bits for code chips first to first + count - 1 of system time."""
    long_code = user_long_code(mask, lc0, first, count)
    pn_index = np.arange(first, first + count) % PN_PERIOD
    return PNI_CODE[pn_index] ^ long_code, PNQ_CODE[pn_index] ^ long_code


def pass_state(lc0, chip, pass_id=0):
    """Broadcast code states of a pass's first chip."""
    count = chip % PN_PERIOD
    return CodeState(
        pn_count=count,
        pni_state=int(PNI_STATES[count]),
        pnq_state=int(PNQ_STATES[count]),
        lc_state=lc_state(lc0, chip),
        pass_id=pass_id,
    )


def block_state(lc0, block):
    """Block-table entry written at the start of a 256-chip block."""
    return pass_state(lc0, BLOCK_CHIPS * block)


def advance(state):
    """System registers one chip later; the short-PN registers hold across the count wrap."""
    lc = lfsr_step(state.lc_state, LC_TAPS, LC_BITS)
    if state.pn_count == PN_PERIOD - 1:
        return replace(state, pn_count=0, lc_state=lc)
    return replace(
        state,
        pn_count=state.pn_count + 1,
        pni_state=lfsr_step(state.pni_state, PNI_TAPS, PN_BITS),
        pnq_state=lfsr_step(state.pnq_state, PNQ_TAPS, PN_BITS),
        lc_state=lc,
    )


def job_code(state, job, count):
    """a_I and a_Q bits of a job's code chips, from the pass states as a slice forms them."""
    delay = job.delay
    lc_mask = slew(job.mask, delay, LC_SLEW, LC_BITS)
    pni_masks = (slew(1, delay - 1, PNI_SLEW, PN_BITS), slew(1, delay, PNI_SLEW, PN_BITS))
    pnq_masks = (slew(1, delay - 1, PNQ_SLEW, PN_BITS), slew(1, delay, PNQ_SLEW, PN_BITS))
    code_i = np.empty(count, dtype=np.uint8)
    code_q = np.empty(count, dtype=np.uint8)
    for _ in range(job.skip):
        state = advance(state)

    for index in range(count):
        late = int(state.pn_count >= delay)
        long_code = parity(lc_mask & state.lc_state)
        if (state.pn_count - delay) % PN_PERIOD == PN_PERIOD - 1:
            pn_i = 0
            pn_q = 0
        else:
            pn_i = parity(pni_masks[late] & state.pni_state)
            pn_q = parity(pnq_masks[late] & state.pnq_state)
        code_i[index] = pn_i ^ long_code
        code_q[index] = pn_q ^ long_code
        state = advance(state)

    return code_i, code_q


# samples

def signed4(values):
    values = np.asarray(values, dtype=np.int64) & 15
    return values - ((values & 8) << 1)


def unpack_samples(words):
    """Carrier words to I and Q arrays indexed [chip, antenna, half chip]."""
    words = np.asarray(words, dtype=np.int64)
    shifts = np.arange(4)[None, :] * 8
    fields_i = signed4(words[:, None] >> shifts)
    fields_q = signed4(words[:, None] >> (shifts + 4))
    return fields_i.reshape(-1, 2, 2), fields_q.reshape(-1, 2, 2)


def pack_samples(sample_i, sample_q):
    sample_i = np.asarray(sample_i, dtype=np.int64).reshape(-1, 4) & 15
    sample_q = np.asarray(sample_q, dtype=np.int64).reshape(-1, 4) & 15
    words = np.zeros(sample_i.shape[0], dtype=np.int64)
    for field in range(4):
        words |= sample_i[:, field] << (8 * field)
        words |= sample_q[:, field] << (8 * field + 4)
    return words


def despread(x_i, x_q, code_i, code_q):
    sign_i = 1 - 2 * code_i.astype(np.int64)
    sign_q = 1 - 2 * code_q.astype(np.int64)
    return x_i * sign_i + x_q * sign_q, x_q * sign_i - x_i * sign_q


# slice datapath

def hadamard64(points):
    """64-point transform along the last axis: pairs n and n + 32 first, sum above, difference below."""
    points = np.asarray(points, dtype=np.int64)
    shape = points.shape
    distance = 32
    while distance:
        grouped = points.reshape(shape[:-1] + (64 // (2 * distance), 2, distance))
        upper = grouped[..., 0, :]
        lower = grouped[..., 1, :]
        points = np.stack((upper + lower, upper - lower), axis=-2).reshape(shape)
        distance //= 2
    return points


def slice_profile(samples, state, job, lanes=LANES):
    """Profile energies and Walsh indices of a job, indexed [antenna, offset].

    samples holds the pass's carrier words from its first chip on."""
    symbols = job.nsym + 1
    chips = 256 * symbols
    count = offsets(lanes)
    code_i, code_q = job_code(state, job, chips)
    sample_i, sample_q = unpack_samples(samples)
    energy = np.zeros((2, count), dtype=np.int64)
    walsh = np.zeros((2, count), dtype=np.int64)

    for offset in range(count):
        first = job.skip + offset // 2
        half = offset % 2
        for antenna in range(2):
            x_i = sample_i[first:first + chips, antenna, half]
            x_q = sample_q[first:first + chips, antenna, half]
            y_i, y_q = despread(x_i, x_q, code_i, code_q)
            walsh_i = y_i.reshape(symbols, 64, 4).sum(axis=2)
            walsh_q = y_q.reshape(symbols, 64, 4).sum(axis=2)
            points_i = hadamard64(walsh_i)
            points_q = hadamard64(walsh_q)
            energies = points_i * points_i + points_q * points_q
            best = np.argmax(energies, axis=1)
            energy[antenna, offset] = energies[np.arange(symbols), best].sum()
            walsh[antenna, offset] = best[-1]

    return energy, walsh


def peak_scan(energy, walsh, threshold, tag):
    """Peak words of one job from its profile."""
    count = energy.shape[1]
    threshold &= (1 << ENERGY_BITS) - 1
    peaks = []
    for antenna in range(2):
        for offset in range(count):
            value = energy[antenna, offset]
            if value <= threshold:
                continue
            if offset > 0 and value <= energy[antenna, offset - 1]:
                continue
            if offset < count - 1 and value < energy[antenna, offset + 1]:
                continue
            peaks.append(Peak(int(value), int(walsh[antenna, offset]), antenna, offset, 0, 0, tag))
    if not peaks:
        return [Peak(0, 0, 0, 0, 1, 1, tag)]
    peaks[-1] = replace(peaks[-1], last=1)
    return peaks


def slice_job(samples, state, job, lanes=LANES):
    """Peak words (Peak records) of one slice job."""
    energy, walsh = slice_profile(samples, state, job, lanes)
    return peak_scan(energy, walsh, job.threshold, job.tag)


# ring buffer check bits

SECDED_COLUMNS = [value for value in range(3, 64) if value.bit_count() >= 2][:32]


def secded_encode(data):
    """39-bit ring-buffer word {c[6:0], data[31:0]}."""
    code = 0
    for bit in range(32):
        if (data >> bit) & 1:
            code ^= SECDED_COLUMNS[bit]
    code |= (parity(data) ^ parity(code)) << 6
    return (code << 32) | data


def secded_decode(word):
    """Data as used and the outcome: 'none', 'single' or 'double'."""
    data = word & 0xFFFFFFFF
    syndrome = ((word >> 32) & 0x3F) ^ (secded_encode(data) >> 32 & 0x3F)
    odd = parity(word)
    if not odd:
        return data, "none" if syndrome == 0 else "double"
    if syndrome.bit_count() <= 1:
        return data, "single"
    if syndrome in SECDED_COLUMNS:
        return data ^ (1 << SECDED_COLUMNS.index(syndrome)), "single"
    return data, "double"


# searches and passes

def search_delays(user, lanes=LANES):
    return [user.start + job * job_chips(lanes) for job in range(user.jobs + 1)]


def pass_length(symbols, jobs, lanes=LANES):
    return 256 * symbols + jobs * job_chips(lanes) - 1


def pass_start(first_delay, length, written):
    """Largest start chip of a pass, or None while too few chips are written."""
    residue = first_delay % BLOCK_CHIPS
    blocks = (written - length - residue) // BLOCK_CHIPS
    if blocks < 0:
        return None
    return residue + BLOCK_CHIPS * blocks


@dataclass(frozen=True)
class SearchPass:
    start: int
    length: int
    jobs: tuple


def search_plan(user, written, lanes=LANES):
    """Passes of a search at a fixed count of written chips."""
    delays = search_delays(user, lanes)
    plan = []
    for first in range(0, len(delays), SLICES):
        jobs = tuple(delays[first:first + SLICES])
        length = pass_length(user.nsym + 1, len(jobs), lanes)
        plan.append(SearchPass(pass_start(jobs[0], length, written), length, jobs))
    return plan


def chip_block(chip):
    """Bits 12 to 8 of the system chip count."""
    return (chip % PERIOD_CHIPS) >> 8 & 31


def job_tag(pass_start_chip, carrier, slot, job_index):
    return (chip_block(pass_start_chip) << 8) | (carrier << 7) | (slot << 6) | job_index


def peak_report(user_index, carrier, antenna, delay, walsh, pass_start_chip, energy):
    return (
        (RPT_PEAK << 60)
        | (user_index << 53)
        | (carrier << 52)
        | (antenna << 51)
        | (delay << 39)
        | (walsh << 33)
        | (chip_block(pass_start_chip) << 28)
        | energy
    )


def finger_report(kind, finger, index):
    return (kind << 60) | (finger.user << 53) | (finger.carrier << 52) | (finger.antenna << 51) | (finger.position << 37) | (index << 30)


def assign_report(finger, index):
    return finger_report(RPT_ASSIGN, finger, index) | finger.energy


def lost_report(finger, index):
    return finger_report(RPT_LOST, finger, index)


def position_report(finger, index, block, energy):
    return finger_report(RPT_POSITION, finger, index) | ((block & 31) << 25) | energy


@dataclass(frozen=True)
class Candidate:
    energy: int
    delay: int
    antenna: int
    walsh: int

    def rank(self):
        return (-self.energy, self.delay, self.antenna)


def run_search(user_index, user, carrier, threshold, samples, lc0, written, slot=0, lanes=LANES):
    """PEAK words and merge candidates of a search.

    samples are the carrier words from system chip 0, as the slices receive them."""
    reports = []
    candidates = []
    job_index = 0
    for number, search_pass in enumerate(search_plan(user, written, lanes)):
        assert search_pass.start is not None, "pass cannot start"
        state = pass_state(lc0, search_pass.start, number % 4)
        words = samples[search_pass.start:search_pass.start + search_pass.length]
        assert len(words) == search_pass.length
        for slot_index, delay in enumerate(search_pass.jobs):
            tag = job_tag(search_pass.start, carrier, slot, job_index)
            job = Job(user.mask, delay, slot_index * job_chips(lanes), user.nsym, threshold, tag, number % 4)
            for peak in slice_job(words, state, job, lanes):
                if peak.empty:
                    continue
                half_chips = 2 * delay + peak.offset
                reports.append(peak_report(user_index, carrier, peak.antenna, half_chips, peak.walsh, search_pass.start, peak.energy))
                candidates.append(Candidate(peak.energy, half_chips, peak.antenna, peak.walsh))
            job_index += 1
    candidates.sort(key=Candidate.rank)
    return reports, candidates[:CANDIDATES]


# peak merge

def near(first, second, limit):
    return abs(first - second) <= limit


def finger_energy(energy):
    return min(energy >> FINGER_ENERGY_SHIFT, 0xFFFF)


def merge_search(fingers, user_index, carrier, candidates, after_assign=None):
    """Assign a finished search's candidates; fingers is a list of Finger or None, updated in place.

    after_assign, if given, is called with fingers after each assignment, for table commands that
    the finger table serves before the next candidate's scan."""
    reports = []
    accepted = []
    for candidate in sorted(candidates, key=Candidate.rank):
        if any(other.antenna == candidate.antenna and near(other.delay, candidate.delay, 2) for other in accepted):
            continue
        position = 4 * candidate.delay
        if any(
            finger is not None
            and finger.user == user_index
            and finger.carrier == carrier
            and finger.antenna == candidate.antenna
            and near(finger.position, position, 8)
            for finger in fingers
        ):
            continue
        new = Finger(user_index, carrier, candidate.antenna, position, 0, finger_energy(candidate.energy))
        free = [index for index, finger in enumerate(fingers) if finger is None]
        if free:
            index = free[0]
        else:
            index = min(range(len(fingers)), key=lambda i: (fingers[i].energy, i))
            if new.energy <= fingers[index].energy:
                continue
            reports.append(lost_report(fingers[index], index))
        fingers[index] = new
        reports.append(assign_report(new, index))
        accepted.append(candidate)
        if after_assign is not None:
            after_assign(fingers)
    return reports


# tracker

def block_ready(block):
    return BLOCK_CHIPS * block + BLOCK_READY


def track_energies(finger, block, samples, lc0, mask, coherent=4):
    """Early and late energies of a finger over one block; samples are carrier words from chip 0.

    coherent is the number of chips summed before squaring, four for the finger's own Walsh chips."""
    whole = finger.position >> 3
    fraction = finger.position & 7
    first = -((whole - BLOCK_CHIPS * block - 1) // 4) * 4
    code_chips = first + np.arange(256)
    code_i, code_q = spreading_code(mask, lc0, first, 256)
    sample_i, sample_q = unpack_samples(samples)
    half_i = sample_i[:, finger.antenna, :].reshape(-1)
    half_q = sample_q[:, finger.antenna, :].reshape(-1)
    energies = []
    for side in (-4, 4):
        position = 8 * (code_chips + whole) + fraction + side
        half = position >> 2
        weight = position & 3
        x_i = half_i[half] * (4 - weight) + half_i[half + 1] * weight
        x_q = half_q[half] * (4 - weight) + half_q[half + 1] * weight
        y_i, y_q = despread(x_i, x_q, code_i, code_q)
        sum_i = y_i.reshape(-1, coherent).sum(axis=1)
        sum_q = y_q.reshape(-1, coherent).sum(axis=1)
        energies.append(int((sum_i * sum_i + sum_q * sum_q).sum()))
    return energies[0], energies[1]


def track_visit(fingers, index, block, samples, lc0, mask, lock, coherent=4):
    """One tracker visit of an active finger; updates fingers and returns the report word."""
    finger = fingers[index]
    early, late = track_energies(finger, block, samples, lc0, mask, coherent)
    total = early + late
    position = finger.position
    if early - late > total >> 3:
        position = max(position - 1, 0)
    elif late - early > total >> 3:
        position = min(position + 1, (1 << 14) - 1)
    misses = finger.misses + 1 if total < lock else 0
    moved = replace(finger, position=position, misses=min(misses, 3))
    if misses >= 3:
        fingers[index] = None
        return lost_report(moved, index)
    fingers[index] = moved
    return position_report(moved, index, block, min(total, (1 << TRACK_ENERGY_BITS) - 1))


def track_replays(fingers, carrier):
    """Replays of one carrier's block, one for each group of TRACK_SETS active fingers."""
    count = sum(1 for finger in fingers if finger is not None and finger.carrier == carrier)
    return -(-count // TRACK_SETS)
