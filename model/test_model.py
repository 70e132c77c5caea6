# ==========================================================================
#  test_model.py
#  Property tests of the Pensford-DPD reference model
# ==========================================================================

import filecmp
import os
import random
import subprocess
import sys

import numpy
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pensford_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
CASE_FILES = ("qr_update_k4.hex", "backsub_k4.hex", "rebuild_k4.hex", "forward_k4.hex", "loop_k4.hex")


# --------------------------------------------------------------------------
#  Helpers
# --------------------------------------------------------------------------

def disk_sample(rng, radius):
    while True:
        i = rng.randint(-radius, radius)
        q = rng.randint(-radius, radius)
        if i * i + q * q <= radius * radius:
            return (i, q)


def random_vector(rng, num_branches, radius=26214, taps=None, delays=None):
    taps = taps or tuple(range(num_branches))
    delays = delays or (0,) * num_branches
    y_line = [disk_sample(rng, radius) for _ in range(model.DELAY_DEPTH)]
    codes = [model.envelope_code(sample) for sample in y_line]
    return model.regressor(y_line, codes, disk_sample(rng, radius), taps, delays)


def as_complex(value, scale=1 << 18):
    return complex(value[0], value[1]) / scale


def r_matrix(store):
    size = store.size
    matrix = numpy.zeros((size, size), dtype=complex)
    for i in range(size):
        for j in range(i, size):
            matrix[i, j] = as_complex(store.r(i, j))
    return matrix


def read_records(path, file_format):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))

    header = words[0]
    assert header >> 32 == len(words)
    assert (header >> 24) & 0xFF == file_format
    num_branches = (header >> 16) & 0xFF
    position = 1
    found = []
    for index in range(header & 0xFFFF):
        length = words[position] & 0xFFFFFFFF
        assert (words[position] >> 32) & 0xFFFF == index
        found.append(words[position:position + length])
        position += length
    assert position == len(words)
    return num_branches, found


def store_from_block(block, num_branches):
    store = model.Store(num_branches)
    for address, word in zip(store.r_p_addresses(), block):
        store.words[address] = model.unpack_value(word)
    return store


# --------------------------------------------------------------------------
#  Arithmetic primitives
# --------------------------------------------------------------------------

def test_round_half_up_and_saturate():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-2, 2) == 0
    assert model.rnd(-3, 2) == -1
    assert model.sat(1 << 23, 24) == (1 << 23) - 1
    assert model.sat(-(1 << 23) - 5, 24) == -(1 << 23)
    assert model.lam(-1000, 2) == -750
    assert model.comp(1 << 20) == 636751


def test_register_clamps():
    assert [model.clamp_lambda_shift(v) for v in (0, 1, 2, 7, 12, 13, 15)] == [2, 2, 2, 7, 12, 12, 12]
    assert [model.clamp_diag_min(v) for v in (0, 255, 256, 0x400)] == [256, 256, 256, 0x400]


# --------------------------------------------------------------------------
#  CORDIC phase pass
# --------------------------------------------------------------------------

@pytest.mark.parametrize("quadrant", [(1, 1), (-1, 1), (-1, -1), (1, -1)])
def test_phase_pass_turns_every_quadrant_to_real(quadrant):
    rng = random.Random(hash(quadrant) & 0xFFFF)
    values = [(quadrant[0] * rng.randint(1, (1 << 23) - 1), quadrant[1] * rng.randint(1, (1 << 23) - 1))
              for _ in range(300)]
    values += [(quadrant[0] * 131072, quadrant[1] * 2621), (quadrant[0] * 2621, quadrant[1] * 131072)]
    for value in values:
        magnitude, half, _, residue = model.phase_pass(value)
        assert half == (value[0] < 0)
        assert abs(residue) <= 32, value
        exact = abs(complex(*value))
        assert abs(magnitude - min(exact, (1 << 23) - 1)) <= 16 + exact * 2 ** -20, value


def test_phase_pass_axes_and_zero():
    for value in [(262144, 0), (-262144, 0), (0, 262144), (0, -262144), (-(1 << 23), 0), (0, -(1 << 23))]:
        magnitude, _, _, residue = model.phase_pass(value)
        assert abs(residue) <= 32
        assert abs(magnitude - min(abs(complex(*value)), (1 << 23) - 1)) <= 16
    assert model.phase_pass((0, 0))[0] == 0


def test_full_scale_corners_stay_inside_26_bits():
    store = model.Store(4)
    corners = [(-(1 << 23), -(1 << 23)), (-(1 << 23), (1 << 23) - 1),
               ((1 << 23) - 1, -(1 << 23)), ((1 << 23) - 1, (1 << 23) - 1)]
    for step in range(4):
        model.qr_update(store, [corners[(step + i) % 4] for i in range(12)], corners[step], 2)
    assert all(-(1 << 23) <= part < 1 << 23 for word in store.words for part in word)
    assert any(part in (-(1 << 23), (1 << 23) - 1) for word in store.words for part in word)


# --------------------------------------------------------------------------
#  QR update
# --------------------------------------------------------------------------

@pytest.mark.parametrize("shift", [4, 7])
def test_factor_tracks_weighted_covariance(shift):
    rng = random.Random(shift)
    store = model.Store(4)
    size = store.size
    decay = (1 - 2.0 ** -shift) ** 2
    covariance = numpy.eye(size, dtype=complex) * (model.INIT_DIAG / 2 ** 18) ** 2
    cross = numpy.zeros(size, dtype=complex)
    cross[0] = (model.INIT_DIAG / 2 ** 18) ** 2
    for _ in range(200):
        vector, target = random_vector(rng, 4)
        model.qr_update(store, vector, target, shift)
        u = numpy.array([as_complex(v) for v in vector])
        covariance = decay * covariance + numpy.outer(u.conj(), u)
        cross = decay * cross + u.conj() * as_complex(target)

    factor = r_matrix(store)
    p = numpy.array([as_complex(store.p(i)) for i in range(size)])
    assert numpy.linalg.norm(factor.conj().T @ factor - covariance) < 2e-3 * numpy.linalg.norm(covariance)
    assert numpy.linalg.norm(factor.conj().T @ p - cross) < 2e-3 * numpy.linalg.norm(cross)
    for i in range(size):
        assert store.r(i, i)[0] > 0 and store.r(i, i)[1] == 0


def test_known_linear_system_is_recovered():
    rng = random.Random(5)
    truth = [(rng.randint(-60000, 60000), rng.randint(-60000, 60000)) for _ in range(12)]
    store = model.Store(4)
    for _ in range(400):
        vector, _ = random_vector(rng, 4, taps=(0, 3, 5, 7), delays=(0, 1, 4, 7))
        target = complex(0, 0)
        for value, weight in zip(vector, truth):
            target += as_complex(value) * as_complex(weight)
        target = (round(target.real * 2 ** 18), round(target.imag * 2 ** 18))
        model.qr_update(store, vector, target, 6)
    assert model.back_substitute(store, 0x400)
    for i in range(12):
        assert abs(as_complex(store.w(i)) - as_complex(truth[i])) < 5e-3, i


def test_update_leaves_other_words_alone():
    rng = random.Random(2)
    store = model.Store(4)
    store.words[model.W_BASE + 3] = (123, -456)
    store.words[250] = (7, 8)
    untouched = set(range(model.STORE_WORDS)) - set(store.r_p_addresses())
    before = {a: store.words[a] for a in untouched}
    vector, target = random_vector(rng, 4)
    model.qr_update(store, vector, target, 7)
    assert all(store.words[a] == before[a] for a in untouched)


# --------------------------------------------------------------------------
#  Back-substitution
# --------------------------------------------------------------------------

def test_back_substitution_solves_within_rounding():
    rng = random.Random(11)
    store = model.Store(4)
    for _ in range(60):
        vector, target = random_vector(rng, 4, taps=(0, 2, 4, 6), delays=(1, 3, 5, 7))
        model.qr_update(store, vector, target, 7)
    assert model.back_substitute(store, 0x400)
    factor = r_matrix(store)
    weights = numpy.array([as_complex(store.w(i)) for i in range(12)])
    p = numpy.array([as_complex(store.p(i)) for i in range(12)])
    residual = factor @ weights - p
    for i in range(12):
        bound = (numpy.sum(numpy.abs(factor[i])) * 2 + abs(factor[i, i]) * 4) * 2 ** -18 + 4 * 2 ** -18
        assert abs(residual[i]) <= bound, i


def test_initialized_store_solves_to_unity():
    store = model.Store(4)
    assert model.back_substitute(store, 0x400)
    assert store.w(0) == (model.UNITY_WEIGHT, 0)
    assert all(store.w(i) == (0, 0) for i in range(1, 12))


def test_threshold_edge():
    for register, threshold in ((0x400, 0x400), (0, 256), (255, 256)):
        store = model.Store(4)
        store.words[model.r_address(7, 7, 12)] = (threshold, 0)
        assert model.back_substitute(store, model.clamp_diag_min(register))
        store.words[model.r_address(7, 7, 12)] = (threshold - 1, 0)
        assert not model.back_substitute(store, model.clamp_diag_min(register))


def test_rejected_solve_changes_nothing():
    rng = random.Random(3)
    estimator = model.Estimator(4)
    for _ in range(5):
        vector, target = random_vector(rng, 4)
        estimator.fold(0, vector, target, 7)
    estimator.stores[0].words[model.r_address(4, 4, 12)] = (1023, 0)
    images = [store.image() for store in estimator.stores]
    tables = [list(table) for table in estimator.tables]
    page = estimator.page
    model.replay(4, [], [], 0, (0, 1, 2, 3), (0,) * 4, 7, 0x400,
                 [(model.LOG_SOLVE_REJECTED, 0, 0, None)], refresh_on_solve=True, estimator=estimator)
    assert [store.image() for store in estimator.stores] == images
    assert estimator.tables == tables and estimator.page == page
    with pytest.raises(model.ModelError):
        model.replay(4, [], [], 0, (0, 1, 2, 3), (0,) * 4, 7, 0x400,
                     [(model.LOG_SOLVED, 0, 0, None)], estimator=estimator)


# --------------------------------------------------------------------------
#  Initialization and rebuild
# --------------------------------------------------------------------------

@pytest.mark.parametrize("num_branches", [4, 5, 6])
def test_unity_initialization(num_branches):
    estimator = model.Estimator(num_branches)
    size = 3 * num_branches
    assert model.row_base(size, size) <= model.P_BASE
    for branch, table in enumerate(estimator.tables):
        assert len(table) == 64
        expected = (4096, 0) if branch == 0 else (0, 0)
        assert all(model.unpack_gain(word) == expected for word in table)
    assert estimator.page == 0 and estimator.active_cfg == 0
    for store in estimator.stores:
        for address, word in enumerate(store.words):
            diagonal = any(address == model.r_address(i, i, size) for i in range(size))
            if diagonal or address == model.P_BASE:
                assert word == (16384, 0)
            elif address == model.W_BASE:
                assert word == (262144, 0)
            else:
                assert word == (0, 0)


@pytest.mark.parametrize("num_branches", [4, 5, 6])
def test_rebuild_of_unity_coefficients(num_branches):
    weights = [(model.UNITY_WEIGHT, 0) if i % 3 == 0 else (0, 0) for i in range(3 * num_branches)]
    for row in model.rebuild_gains(weights, num_branches):
        assert row == [4096] * 32


def test_rebuild_follows_the_polynomial():
    rng = random.Random(8)
    weights = [(rng.randint(-200000, 200000), rng.randint(-200000, 200000)) for _ in range(12)]
    gains = model.rebuild_gains(weights, 4)
    for k in range(4):
        w0, w1, w2 = (as_complex(v) for v in weights[3 * k:3 * k + 3])
        for b in range(32):
            e = (2 * b + 1) / 64
            exact = w0 + e * (w1 + e * w2)
            gain = model.unpack_gain(gains[k][b])
            assert abs(complex(*gain) / 4096 - exact) < 2 * 2 ** -12


# --------------------------------------------------------------------------
#  Forward path
# --------------------------------------------------------------------------

def test_forward_identity_and_bins():
    rng = random.Random(4)
    tables = [[model.pack_gain((4096, 0))] * 64] + [[0] * 64 for _ in range(3)]
    samples = [disk_sample(rng, 46341) for _ in range(100)] + [(-32768, -32768), (32767, 32767), (0, 0)]
    samples = [(model.sat(i, 16), model.sat(q, 16)) for i, q in samples]
    outputs = model.run_forward(4, samples, tables, (0, 1, 2, 3), (0,) * 4, [0] * len(samples), [0] * len(samples))
    assert outputs == samples
    assert model.envelope_bin(0) == 0
    assert model.envelope_bin((1 << 30) - 1) == 31
    assert model.envelope_bin(1 << 31) == 31
    assert model.envelope_bin(1 << 25) == 1


def test_forward_taps_delays_and_bypass():
    samples = [(100 * n, -50 * n) for n in range(1, 20)]
    tables = [[model.pack_gain((b, 0)) for b in range(64)]] + [[0] * 64 for _ in range(3)]
    path = model.ForwardPath(4)
    for n, sample in enumerate(samples):
        out = path.step(sample, tables, (7, 0, 0, 0), (7, 0, 0, 0), 1, 0)
        old = samples[n - 7] if n >= 7 else (0, 0)
        gain = 32 + model.envelope_bin(model.envelope(old))
        assert out == (model.rnd(old[0] * gain, 12), model.rnd(old[1] * gain, 12))
    assert path.step((5, 6), tables, (7, 0, 0, 0), (7, 0, 0, 0), 1, 1) == (5, 6)


def test_forward_saturates():
    tables = [[model.pack_gain((8191, 8191))] * 64 for _ in range(4)]
    out = model.run_forward(4, [(32767, 0), (-32768, 0)], tables, (0,) * 4, (0,) * 4, [0, 0], [0, 0])
    assert out == [(32767, 32767), (-32768, -32768)]


# --------------------------------------------------------------------------
#  Regressor and replay
# --------------------------------------------------------------------------

def test_regressor_scaling():
    line = [(16384, 0)] + [(0, 0)] * 7
    codes = [model.envelope_code(sample) for sample in line]
    assert codes[0] == 8192
    vector, target = model.regressor(line, codes, (-32768, 32767), (0, 0, 0, 0), (0, 0, 0, 0))
    assert vector[0] == (131072, 0)
    assert vector[1] == (32768, 0)
    assert vector[2] == (8192, 0)
    assert target == (-262144, 262136)
    assert model.envelope_code((-32768, -32768)) == 32767


def test_replay_matches_direct_calls():
    rng = random.Random(21)
    beats = 200
    fb_delay = 9
    z = [disk_sample(rng, 26214) for _ in range(beats)]
    y = [model.amplifier(z[m - fb_delay]) if m >= fb_delay else (0, 0) for m in range(beats)]
    taps, delays = (0, 7, 3, 5), (0, 2, 7, 4)
    log = [(model.LOG_FOLDED, 0, 0, 1), (model.LOG_SKIPPED, 16, 0, 0), (model.LOG_FOLDED, 32, 0, 2),
           (model.LOG_FOLDED, 48, 2, 3), (model.LOG_SOLVED, 60, 0, 3), (model.LOG_FLIP, 70, 0, 0),
           (model.LOG_DROPPED, 64, 0, 0), (model.LOG_FLIP, 90, 2, 0), ("INIT", 0)]
    estimator = model.replay(4, z, y, fb_delay, taps, delays, 7, 0x400, log)

    direct = model.Estimator(4)
    for j, cfg in ((0, 0), (32, 0), (48, 2)):
        line, codes = model.feedback_lines(y, j + fb_delay)
        vector, target = model.regressor(line, codes, z[j], taps, delays)
        direct.fold(cfg, vector, target, 7)
    assert direct.solve(0, 0x400)
    direct.rebuild_and_flip(0)
    direct.rebuild_and_flip(2)
    direct.init_store(0)
    assert [s.image() for s in estimator.stores] == [s.image() for s in direct.stores]
    assert estimator.tables == direct.tables
    assert estimator.page == 0 and estimator.active_cfg == 2

    with pytest.raises(model.ModelError):
        model.replay(4, z, y, fb_delay, taps, delays, 7, 0x400, [(model.LOG_FOLDED, 0, 0, 5)])


def test_log_decode():
    assert model.decode_log(0x1234, (5 << 28) | (2 << 24) | 77) == (5, 0x1234, 2, 77)


@pytest.mark.parametrize("num_branches", [5, 6])
def test_larger_branch_counts(num_branches):
    rng = random.Random(num_branches)
    estimator = model.Estimator(num_branches)
    for _ in range(40):
        vector, target = random_vector(rng, num_branches)
        estimator.fold(1, vector, target, 7)
    assert estimator.solve(1, 0x400)
    estimator.rebuild_and_flip(1)
    assert estimator.page == 1 and len(estimator.tables) == num_branches


# --------------------------------------------------------------------------
#  Indirect learning convergence
# --------------------------------------------------------------------------

def loop_gain_error(estimator, samples, taps, delays):
    outputs = model.run_forward(4, samples, estimator.tables, taps, delays,
                                [estimator.page] * len(samples), [0] * len(samples))
    errors = []
    for x, z in zip(samples, outputs):
        if x[0] * x[0] + x[1] * x[1] >= 3277 ** 2:
            errors.append(abs(complex(*model.amplifier(z)) / complex(*x) - 1))
    errors = numpy.array(errors)
    return float(numpy.sqrt(numpy.mean(errors ** 2))), float(numpy.max(errors))


def test_indirect_learning_flattens_loop_gain():
    rng = random.Random(17)
    taps, delays = (0, 1, 2, 3), (0, 0, 0, 0)
    fb_delay, stride, interval = 5, 4, 8
    estimator = model.Estimator(4)
    estimator.rebuild_and_flip(0)
    probe_rng = random.Random(99)
    probe = [disk_sample(probe_rng, 22938) for _ in range(2000)]
    before = loop_gain_error(estimator, probe, taps, delays)

    path = model.ForwardPath(4)
    x, z, y = [], [], []
    folds = 0
    for n in range(1600):
        x.append(disk_sample(rng, 22938))
        z.append(path.step(x[n], estimator.tables, taps, delays, estimator.page, 0))
        y.append(model.amplifier(z[n - fb_delay]) if n >= fb_delay else (0, 0))
        j = n - fb_delay
        if j >= 0 and j % stride == 0:
            line, codes = model.feedback_lines(y, n)
            vector, target = model.regressor(line, codes, z[j], taps, delays)
            estimator.fold(0, vector, target, 7)
            folds += 1
            if folds % interval == 0 and estimator.solve(0, 0x400):
                estimator.rebuild_and_flip(0)

    after = loop_gain_error(estimator, probe, taps, delays)
    print("loop gain error rms/max before %.5f/%.5f after %.5f/%.5f (%d folds)"
          % (before[0], before[1], after[0], after[1], folds))
    assert before[0] > 0.01
    assert after[0] < 0.003 and after[1] < 0.01
    assert after[0] < before[0] / 8


# --------------------------------------------------------------------------
#  Vector files
# --------------------------------------------------------------------------

@pytest.fixture(scope="module", params=[4, 5, 6])
def case_folder(request, tmp_path_factory):
    if request.param == 4:
        return CASES, 4
    folder = tmp_path_factory.mktemp("cases_k%d" % request.param)
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", str(folder),
                    "--branches", str(request.param)], check=True, capture_output=True)
    return str(folder), request.param


def case_path(case_folder, stem):
    folder, num_branches = case_folder
    return os.path.join(folder, "%s_k%d.hex" % (stem, num_branches))


def test_vector_files_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    for name in CASE_FILES:
        assert filecmp.cmp(os.path.join(CASES, name), str(tmp_path / name), shallow=False), name
        with open(os.path.join(CASES, name)) as handle:
            assert "model/gen_cases.py" in handle.readline()
    assert sum(os.path.getsize(os.path.join(CASES, name)) for name in CASE_FILES) < 1 << 20


def test_qr_vectors_read_back(case_folder):
    num_branches, found = read_records(case_path(case_folder, "qr_update"), 1)
    size = 3 * num_branches
    block = size * (size + 1) // 2 + size
    quadrants = set()
    saturated = False
    for record in found:
        assert len(record) == 1 + 2 * block + size + 1
        shift = record[0] >> 48
        store = store_from_block(record[1:1 + block], num_branches)
        vector = [model.unpack_value(word) for word in record[1 + block:1 + block + size]]
        target = model.unpack_value(record[1 + block + size])
        model.qr_update(store, vector, target, shift)
        expected = store_from_block(record[2 + block + size:], num_branches)
        assert store.words == expected.words
        quadrants.add((vector[0][0] < 0, vector[0][1] < 0))
        saturated |= any(abs(part) >= (1 << 23) - 1 for word in store.words for part in word)
    assert len(quadrants) == 4 and saturated


def test_backsub_vectors_read_back(case_folder):
    num_branches, found = read_records(case_path(case_folder, "backsub"), 2)
    size = 3 * num_branches
    triangle = size * (size + 1) // 2
    outcomes = set()
    for record in found:
        assert len(record) == 3 + triangle + 3 * size
        register = record[1] & 0xFFFFFF
        assert record[1] >> 32 == model.clamp_diag_min(register)
        store = model.Store(num_branches)
        for address in range(triangle):
            store.words[address] = model.unpack_value(record[2 + address])
        position = 2 + triangle
        for i in range(size):
            store.words[model.P_BASE + i] = model.unpack_value(record[position + i])
            store.words[model.W_BASE + i] = model.unpack_value(record[position + size + i])
        written = model.back_substitute(store, model.clamp_diag_min(register))
        position += 2 * size
        assert record[position] == (0 if written else 1)
        assert [model.pack_value(store.w(i)) for i in range(size)] == record[position + 1:]
        outcomes.add(written)
    assert outcomes == {True, False}


def test_rebuild_vectors_read_back(case_folder):
    num_branches, found = read_records(case_path(case_folder, "rebuild"), 3)
    size = 3 * num_branches
    for record in found:
        assert len(record) == 1 + size + 32 * num_branches
        weights = [model.unpack_value(word) for word in record[1:1 + size]]
        gains = model.rebuild_gains(weights, num_branches)
        assert [word for row in gains for word in row] == record[1 + size:]


def test_forward_vectors_read_back(case_folder):
    num_branches, found = read_records(case_path(case_folder, "forward"), 4)
    outputs = set()
    bins = set()
    settings = set()
    for record in found:
        beats = record[1] & 0xFFFF
        base = 2 + 65 * num_branches
        assert len(record) == base + 2 * beats
        taps = [record[2 + k] & 7 for k in range(num_branches)]
        delays = [(record[2 + k] >> 4) & 7 for k in range(num_branches)]
        first = 2 + num_branches
        tables = [record[first + 64 * k:first + 64 * (k + 1)] for k in range(num_branches)]
        path = model.ForwardPath(num_branches)
        for n in range(beats):
            word_in = record[base + 2 * n]
            word_out = record[base + 2 * n + 1]
            sample = model.unpack_sample(word_in)
            page = (word_in >> 32) & 1
            bypass = (word_in >> 33) & 1
            out = path.step(sample, tables, taps, delays, page, bypass)
            assert model.pack_sample(out) == word_out & 0xFFFFFFFF
            assert word_out >> 32 == page
            outputs.update(out)
            bins.add(model.envelope_bin(model.envelope(sample)))
            settings.add(("bypass", bypass))
        settings.update(("tap", t) for t in taps)
        settings.update(("delay", d) for d in delays)
    assert {32767, -32768} <= outputs
    assert {0, 31} <= bins
    assert {("bypass", 0), ("bypass", 1), ("tap", 0), ("tap", 7), ("delay", 0), ("delay", 7)} <= settings


def test_loop_vectors_read_back(case_folder):
    num_branches, found = read_records(case_path(case_folder, "loop"), 5)
    for record in found:
        fb_delay, stride, shift, diag_min, beats = record[1:6]
        pauses = record[6:9]
        base = 9 + num_branches
        assert len(record) == base + beats + 1024
        taps = [record[9 + k] & 7 for k in range(num_branches)]
        delays = [(record[9 + k] >> 4) & 7 for k in range(num_branches)]
        x = [model.unpack_sample(word) for word in record[base:base + beats]]
        y = [model.unpack_sample(word >> 32) for word in record[base:base + beats]]
        assert fb_delay < stride and beats == pauses[2]
        for m in range(beats):
            assert y[m] == (model.amplifier(x[m - fb_delay]) if m >= fb_delay else (0, 0))
        images = [record[base + beats + 256 * n:base + beats + 256 * (n + 1)] for n in range(4)]

        log = [(model.LOG_FOLDED, stride * n, 0, n + 1) for n in range(4)]
        estimator = model.Estimator(num_branches)
        for count, image, pause in zip((1, 2, 4), images, pauses):
            done = sum(1 for entry in log if entry[1] < pause)
            assert done == count
            estimator = model.replay(num_branches, x, y, fb_delay, taps, delays, shift, diag_min,
                                     log[estimator.update_count:done], estimator=estimator)
            assert estimator.stores[0].image() == image
        model.replay(num_branches, x, y, fb_delay, taps, delays, shift, diag_min,
                     [(model.LOG_SOLVED, beats, 0, 4)], estimator=estimator)
        assert estimator.stores[0].image() == images[3]
        assert images[3][:model.W_BASE] == images[2][:model.W_BASE]
        assert images[3][model.W_BASE:] != images[2][model.W_BASE:]
