"""Slice testbench vectors: passes, job words and the peak words the model expects.

Writes tests/cases/slice/lanes16 and lanes8. Run from the repository root."""

from pathlib import Path as FilePath

import numpy as np

import srch_model as model
from srch_signal import Path, Transmitter, received, sample_words

OUT = FilePath("tests/cases/slice")
LC0 = 0x25F0C3E91B7

# pass: start chip, symbols, jobs in the pass, this slice's place in it (None: no job here),
# delay, threshold as a share of the largest profile energy, paths as (half-chip offset, antenna, amplitude),
# idle cycles before the pass, bubble percentage, cycles of peak back-pressure from the pass start
PASSES = [
    dict(start=5000, symbols=1, jobs=4, place=0, delay=10, share=0.5, paths=[(2, 0, 2.5), (5, 1, 2.0)], gap=0, bubbles=0, hold=0),
    dict(start=9100, symbols=4, jobs=2, place=1, delay=77, share=0.3, paths=[(0, 0, 1.5), (3, 0, 2.5)], gap=0, bubbles=0, hold=0),
    dict(start=20000, symbols=4, jobs=4, place=2, delay=512, share=0.3, paths=[(6, 1, 2.0), (1, 1, 1.0)], gap=0, bubbles=0, hold=0),
    dict(start=30000, symbols=1, jobs=3, place=None, delay=0, share=0.0, paths=[], gap=20, bubbles=10, hold=0),
    dict(start=32768 - 150, symbols=2, jobs=4, place=3, delay=300, share=0.4, paths=[(4, 0, 2.0), (7, 1, 2.0)], gap=5, bubbles=20, hold=3000),
    dict(start=65536 + 40, symbols=4, jobs=3, place=2, delay=1000, share=0.0, paths=[(1, 0, 2.0)], gap=0, bubbles=5, hold=0),
    dict(start=70000, symbols=1, jobs=1, place=0, delay=2047, share=2.0, paths=[(3, 1, 2.0)], gap=0, bubbles=0, hold=0),
    dict(start=98304 - 20, symbols=1, jobs=4, place=1, delay=0, share=0.2, paths=[(0, 1, 2.5), (2, 0, 1.5)], gap=0, bubbles=30, hold=600),
    dict(start=12345, symbols=3, jobs=2, place=1, delay=1500, share=0.6, paths=[(5, 0, 3.0)], gap=0, bubbles=0, hold=0),
    dict(start=40000, symbols=1, jobs=4, place=2, delay=33, share=0.5, ties=[(0, 1, 4, 5), (1, 0, 1, 2)], gap=0, bubbles=0, hold=0),
    dict(start=50000, symbols=2, jobs=2, place=1, delay=900, share=0.5, ties=[(0, 0, 9, 50), (1, 1, 3, 60)], gap=0, bubbles=15, hold=0),
] + [
    # one-symbol passes back to back, each job word riding on the credit of the job two passes before
    dict(start=75000 + 300 * k, symbols=1, jobs=4, place=3, delay=200 + 37 * k, share=0.5, paths=[(k % 4, k % 2, 2.0)], gap=0, bubbles=0, hold=0)
    for k in range(7)
] + [
    # the same under peak back-pressure, which must stop the job credits once the slice holds four jobs
    dict(start=82000 + 300 * k, symbols=1, jobs=4, place=3, delay=600 + 29 * k, share=0.0, paths=[(3 - k % 4, 1 - k % 2, 2.0)], gap=0, bubbles=0,
         hold=3000 if k == 0 else 0)
    for k in range(8)
]

# a tie places a noiseless path on antenna, half-chip offsets 2j and 2j + 1 alike, carrying Walsh symbols a and b at once,
# so that two offsets and two Walsh indices tie in energy


def tag(number):
    """Search slot set and the pass number as job index, with a pass block where the layout has one."""
    value = 0x40 | number
    if dict(model.JOB_LAYOUT)["tag"] > 8:
        value |= (3 * number + 1) % 32 << 8
    return value


def write_hex(path, values):
    path.write_text("".join(f"{int(value):x}\n" for value in values))


def walsh_sign(index, chips):
    return 1 - 2 * (np.bitwise_count(index & chips) & 1)


def tie_samples(spec, mask, lanes):
    length = model.pass_length(spec["symbols"], spec["jobs"], lanes)
    skip = spec["place"] * model.job_chips(lanes)
    sample_i = np.zeros((length, 2, 2), dtype=np.int64)
    sample_q = np.zeros((length, 2, 2), dtype=np.int64)
    chips = 256 * spec["symbols"]
    code_i, code_q = model.spreading_code(mask, LC0, spec["start"] + skip - spec["delay"], chips)
    walsh_chip = (np.arange(chips) % 256) // 4
    for antenna, j, first, second in spec["ties"]:
        value = walsh_sign(first, walsh_chip) + walsh_sign(second, walsh_chip)
        received_chip = skip + j + np.arange(chips)
        for half in range(2):
            sample_i[received_chip, antenna, half] = value * (1 - 2 * code_i.astype(np.int64))
            sample_q[received_chip, antenna, half] = value * (1 - 2 * code_q.astype(np.int64))
    return model.pack_samples(sample_i, sample_q)


def pass_samples(number, spec, mask, lanes):
    if "ties" in spec:
        return tie_samples(spec, mask, lanes)
    length = model.pass_length(spec["symbols"], spec["jobs"], lanes)
    paths = [Path(4 * (2 * spec["delay"] + offset), amplitude, antenna) for offset, antenna, amplitude in spec["paths"]]
    transmitters = [Transmitter(mask, 0, paths, seed=number)] if paths else []
    sample_i, sample_q = received(LC0, spec["start"], length, transmitters, 1.5, seed=100 + number)
    carrier_words, _ = sample_words(sample_i, sample_q)
    return carrier_words[0]


def generate(lanes):
    rng = np.random.default_rng(lanes)
    passes = []
    samples = []
    jobs = []
    peaks = []
    for number, spec in enumerate(PASSES):
        pass_id = number % 4
        mask = int(rng.integers(1, 1 << 42))
        words = pass_samples(number, spec, mask, lanes)
        state = model.pass_state(LC0, spec["start"], pass_id)
        job_number = 0
        if spec["place"] is not None:
            job = model.Job(mask, spec["delay"], spec["place"] * model.job_chips(lanes), spec["symbols"] - 1, 0, number, pass_id)
            energy, walsh = model.slice_profile(words, state, job, lanes)
            threshold = int(spec["share"] * energy.max())
            job = model.Job(mask, job.delay, job.skip, job.nsym, threshold, tag(number), pass_id)
            jobs.append(job.pack())
            peaks.extend(peak.pack() for peak in model.peak_scan(energy, walsh, threshold, job.tag))
            job_number = len(jobs)
        passes.extend([pass_id, state.pack(), len(words), job_number, spec["gap"], spec["bubbles"], spec["hold"]])
        samples.extend(int(word) for word in words)

    folder = OUT / f"lanes{lanes}"
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "passes.hex", [len(PASSES)] + passes)
    write_hex(folder / "samples.hex", samples)
    write_hex(folder / "jobs.hex", [len(jobs)] + jobs)
    write_hex(folder / "peaks.hex", [len(peaks)] + peaks)
    empty = sum(1 for word in peaks if model.Peak.unpack(word).empty)
    print(f"lanes {lanes}: {len(PASSES)} passes, {len(samples)} chips, {len(jobs)} jobs, {len(peaks)} peak words, {empty} empty")


if __name__ == "__main__":
    for lanes in (16, 8):
        generate(lanes)
