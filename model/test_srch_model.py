import re
import sys
from pathlib import Path as FilePath

import numpy as np

sys.path.insert(0, str(FilePath(__file__).resolve().parent))

import srch_model as model  # noqa: E402
from srch_signal import Path, Transmitter, received, sample_words, walsh_symbols, FIRST_SYMBOL  # noqa: E402


def package_layouts():
    """Struct fields of the package, least significant first."""
    text = model.PACKAGE.read_text()
    layouts = {}
    for body, name in re.findall(r"typedef struct packed \{(.*?)\}\s*(\w+);", text, re.S):
        fields = []
        for msb, member in re.findall(r"logic\s*(?:\[(\d+):0\])?\s*(\w+);", body):
            fields.append((member, int(msb) + 1 if msb else 1))
        layouts[name] = fields[::-1]
    return layouts


def test_layouts():
    layouts = package_layouts()
    expected = {
        "code_state_t": model.CODE_STATE_LAYOUT,
        "job_t": model.JOB_LAYOUT,
        "peak_t": model.PEAK_LAYOUT,
        "user_t": model.USER_LAYOUT,
        "finger_t": model.FINGER_LAYOUT,
    }
    for name, layout in expected.items():
        assert layouts[name] == layout, (name, layouts[name])
    rng = np.random.default_rng(1)
    for layout in expected.values():
        values = {name: int(rng.integers(0, 1 << width)) for name, width in layout}
        assert model.unpack(layout, model.pack(layout, values)) == values


def test_tags():
    """Job tags and PEAK words carry bits 12 to 8 of the system chip count of the pass's first chip."""
    tag_bits = dict(model.JOB_LAYOUT)["tag"]
    for chip, block in ((0, 0), (255, 0), (256, 1), (8191, 31), (8192, 0), (98303, 31), (98304 + 4096, 16)):
        tag = model.job_tag(chip, 1, 0, 45)
        assert tag < 1 << tag_bits and tag >> 8 == block and tag & 0xFF == 0x80 | 45, (chip, tag)
        word = model.peak_report(5, 1, 0, 100, 7, chip, 1000)
        assert (word >> 28) & 31 == block and word & ((1 << 28) - 1) == 1000
        assert model.Job.unpack(model.Job(1, 2, 3, 1, 9, tag, 2).pack()).tag == tag


def test_short_pn():
    for start, taps, code in ((model.PNI_START, model.PNI_TAPS, model.PNI_CODE), (model.PNQ_START, model.PNQ_TAPS, model.PNQ_CODE)):
        state = start
        for _ in range(model.PN_PERIOD - 1):
            state = model.lfsr_step(state, taps, model.PN_BITS)
        assert state == start
        assert not code[-15:].any() and code[0] == 1 and code[-16] == 1
        assert code.sum() == model.PN_PERIOD // 2


def test_slew():
    rng = np.random.default_rng(2)
    lc0 = int(rng.integers(1, 1 << 42))
    for _ in range(20):
        mask = int(rng.integers(1, 1 << 42))
        chip = int(rng.integers(-3000, 100000))
        delay = int(rng.integers(-50, 1300))
        slewed = model.slew(mask, delay, model.LC_SLEW, model.LC_BITS)
        assert model.parity(slewed & model.lc_state(lc0, chip)) == model.parity(mask & model.lc_state(lc0, chip - delay))
        assert model.slew(slewed, -delay, model.LC_SLEW, model.LC_BITS) == mask
    for slew_word, taps, states in ((model.PNI_SLEW, model.PNI_TAPS, model.PNI_STATES), (model.PNQ_SLEW, model.PNQ_TAPS, model.PNQ_STATES)):
        for delay in (1, 17, 1000):
            mask = model.slew(1, delay, slew_word, model.PN_BITS)
            for count in (delay, 5000, 32766):
                assert model.parity(mask & int(states[count])) == states[count - delay] & 1
    assert model.lc_state(model.lc_state(lc0, 77777), -77777) == lc0


def test_job_code():
    """The slice's code from the broadcast states equals the code of chip n - d, across the count wrap."""
    rng = np.random.default_rng(3)
    lc0 = int(rng.integers(1, 1 << 42))
    mask = int(rng.integers(1, 1 << 42))
    cases = [(32456, 200, 0), (32456, 212, 12), (32700, 5, 8), (100, 300, 4), (1000, 0, 0), (98000, 1200, 12), (32767, 1, 0)]
    for start, delay, skip in cases:
        state = model.pass_state(lc0, start)
        job = model.Job(mask, delay, skip, 1, 0)
        code_i, code_q = model.job_code(state, job, 512)
        direct_i, direct_q = model.spreading_code(mask, lc0, start + skip - delay, 512)
        assert (code_i == direct_i).all() and (code_q == direct_q).all(), (start, delay, skip)


def test_block_stepping():
    """A block-table entry stepped forward gives the states of any later chip of its block, also at the wrap."""
    lc0 = 0x3A5C96F0E21
    for block in (0, 5, 127, 128, 383):
        state = model.block_state(lc0, block)
        for step in range(256):
            assert state == model.pass_state(lc0, 256 * block + step)
            state = model.advance(state)


def test_hadamard():
    rng = np.random.default_rng(4)
    points = rng.integers(-64, 65, (5, 64))
    matrix = np.array([[(-1) ** bin(row & column).count("1") for column in range(64)] for row in range(64)])
    assert (model.hadamard64(points) == points @ matrix.T).all()


def test_secded():
    rng = np.random.default_rng(5)
    for data in [0, 0xFFFFFFFF] + [int(value) for value in rng.integers(0, 1 << 32, 6)]:
        word = model.secded_encode(data)
        assert model.secded_decode(word) == (data, "none")
        for first in range(39):
            assert model.secded_decode(word ^ (1 << first)) == (data, "single")
            for second in range(first + 1, 39):
                assert model.secded_decode(word ^ (1 << first) ^ (1 << second))[1] == "double"


def test_search_and_tracker():
    rng = np.random.default_rng(6)
    lc0 = int(rng.integers(1, 1 << 42))
    user = model.User(int(rng.integers(1, 1 << 42)), 40, 3, 1)
    transmitter = Transmitter(user.mask, 1, [Path(8 * 47 + 2, 1.0, 1, 0.5)], seed=9)
    sample_i, sample_q = received(lc0, 0, 1500, [transmitter], 1.0, 10)
    carriers, words = sample_words(sample_i, sample_q)
    assert model.unpack_samples(carriers[1])[0].tolist() == sample_i[1].tolist()
    assert ((words >> 32) & 0xFFFFFFFF == carriers[1]).all()
    variance = 1024 * float(np.mean(sample_i[1].astype(float) ** 2))
    reports, candidates = model.run_search(7, user, 1, int(2 * variance * 13.82), carriers[1], lc0, 1500)
    assert len(reports) == 1 and len(candidates) == 1
    report = reports[0]
    start = model.search_plan(user, 1500)[0].start
    last_symbol = walsh_symbols(transmitter)[(start - 40 + 256) // 256 - FIRST_SYMBOL]
    assert report >> 60 == model.RPT_PEAK and (report >> 51) & 1 == 1
    assert (report >> 39) & 0xFFF in (94, 95) and (report >> 33) & 63 == last_symbol
    assert (report >> 28) & 31 == (start >> 8) & 31

    fingers = [None] * model.FINGERS
    assert [word >> 60 for word in model.merge_search(fingers, 7, 1, candidates)] == [model.RPT_ASSIGN]
    assert model.merge_search(fingers, 7, 1, candidates) == []
    for start_position in (8 * 47 - 2, 8 * 47 + 5):
        fingers = [model.Finger(7, 1, 1, start_position)]
        for block in range(5):
            model.track_visit(fingers, 0, block, carriers[1], lc0, user.mask, 0)
        assert abs(fingers[0].position - (8 * 47 + 2)) <= 1, fingers[0]


def test_merge():
    fingers = [model.Finger(5, 0, 0, 400, 0, 0xFFFF)] * model.FINGERS
    fingers[3] = model.Finger(2, 0, 0, 800, 0, 9)
    fingers[9] = model.Finger(2, 0, 1, 800, 0, 9)
    candidates = [
        model.Candidate(40 << 12, 100, 0, 0),
        model.Candidate(50 << 12, 101, 0, 0),
        model.Candidate(30 << 12, 101, 1, 0),
        model.Candidate(8 << 12, 300, 1, 0),
    ]
    reports = model.merge_search(fingers, 1, 0, candidates)
    kinds = [(word >> 60, (word >> 30) & 0x7F) for word in reports]
    assert kinds == [(model.RPT_LOST, 3), (model.RPT_ASSIGN, 3), (model.RPT_LOST, 9), (model.RPT_ASSIGN, 9)], kinds
    assert fingers[3].position == 404 and fingers[9].antenna == 1 and fingers[3].energy == 50


if __name__ == "__main__":
    for name, test in list(globals().items()):
        if name.startswith("test_"):
            test()
            print(f"{name} passed")
