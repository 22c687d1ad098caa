"""Checks of the reference model, the signal generator and the case files."""

import cmath
import math
import random

import pytest

import gen_cases
import nprach_model as model
from gen_cases import GROUP_S, Preamble


def circular(value, period):
    """value reduced to [-period/2, period/2)."""
    return (value + period / 2) % period - period / 2


def symbol(tag=0, value=0):
    """96 beats, ascending, with I = value + bin and Q = -value - antenna."""
    words = []
    for tone_bin in range(48):
        for antenna in range(2):
            words.append(gen_cases.tone_word(value + tone_bin, -value - antenna,
                                             tone_bin, antenna, tag))
    return words


def repetition(first_tag=0, value=0):
    words = []
    for index in range(20):
        words += symbol(first_tag if index == 0 else 0, value)
    return words


def feed(detector, words):
    for word in words:
        detector.beat(word)


def track(preamble, reps, gap_shift=0, noise=1000.0, cell_id=0, seed=7):
    """Reports of one preamble's candidate, with the true frequency of each window."""
    generator = gen_cases.Generator([preamble], seed, noise=noise, gap_shift=gap_shift,
                                    cell_id=cell_id)
    detector = model.Detector()
    detector.write(model.REG_CELL_ID, cell_id)
    detector.write(model.REG_LOOP, gen_cases.loop_word(gap_shift=gap_shift))
    feed(detector, generator.noise_symbol())
    for rep in range(reps):
        feed(detector, generator.repetition(rep))

    results = []
    candidate = preamble.candidate
    for rep in range(reps):
        beats = detector.reports[96 * rep + 2 * candidate: 96 * rep + 2 * candidate + 2]
        report = model.unpack_report(*beats)
        start = generator.group_start(max(0, rep - 4), 0)
        report["true_frequency"] = gen_cases.true_frequency(preamble, start)
        results.append(report)
    return results


# Hop sequence

def independent_gold(c_init, length):
    """Gold sequence with both shift registers held as 31-bit integers."""
    x1 = 1
    x2 = c_init
    values = []
    for n in range(1600 + length):
        if n >= 1600:
            values.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return values


@pytest.mark.parametrize("cell_id", [0, 1, 77, 211, 390, 503, 511])
def test_gold_sequence_matches_register_form(cell_id):
    assert model.gold_sequence(cell_id, 2000) == independent_gold(cell_id, 2000)


@pytest.mark.parametrize("cell_id", [0, 5, 100, 444, 503])
def test_hop_function_matches_its_definition(cell_id):
    c = independent_gold(cell_id, 1300)
    previous = 0
    expected = []
    for t in range(128):
        total = 0
        for n in range(10 * t + 1, 10 * t + 10):
            total += c[n] * 2 ** (n - 10 * t - 1)
        previous = (previous + total % 11 + 1) % 12
        expected.append(previous)
    assert model.hop_function(cell_id, 128) == expected


def test_hop_offset_spot_values():
    assert model.hop_offsets(0, 12) == [0, 3, 4, 2, 10, 2, 4, 6, 9, 10, 0, 9]
    assert model.hop_offsets(1, 12) == [0, 10, 11, 6, 5, 11, 1, 8, 2, 7, 1, 10]
    assert model.hop_offsets(503, 12) == [0, 10, 4, 1, 11, 6, 1, 0, 9, 4, 6, 5]


def test_hop_sequence_extends_past_its_first_block():
    sequence = model.HopSequence(211)
    assert [sequence[t] for t in range(300)] == model.hop_offsets(211, 300)


@pytest.mark.parametrize("offset", range(12))
def test_tones_of_a_set_are_a_permutation_in_every_group(offset):
    tones = [model.candidate_tones(n_init, offset) for n_init in range(12)]
    for group in range(4):
        assert sorted(t[group] for t in tones) == list(range(12))
    for t in tones:
        hops = model.tone_hops(t)
        assert sorted((hops[0], hops[2])) == [-1, 1]
        assert hops[1] in (6, -6)


def test_candidate_tones_spot_values():
    assert model.candidate_tones(0, 0) == (0, 1, 7, 6)
    assert model.candidate_tones(5, 3) == (8, 9, 3, 2)
    assert model.candidate_tones(11, 10) == (9, 8, 2, 3)


# Sine and cosine table

def table_errors(cosines, sines):
    """Addresses where the table breaks its formula or its symmetry."""
    errors = set()
    for address in range(1024):
        angle = 2 * math.pi * address / 1024
        for value, exact in ((cosines[address], 2047 * math.cos(angle)),
                             (sines[address], 2047 * math.sin(angle))):
            if abs(value - exact) > 0.5 + 1e-9:
                errors.add(address)
        if cosines[address] != cosines[(1024 - address) % 1024]:
            errors.add(address)
        if sines[address] != -sines[(1024 - address) % 1024]:
            errors.add(address)
        if sines[address] != cosines[(address - 256) % 1024]:
            errors.add(address)
    return errors


def test_table_formula_and_symmetry():
    assert table_errors(model.COS_TABLE, model.SIN_TABLE) == set()
    assert (model.COS_TABLE[0], model.SIN_TABLE[256], model.COS_TABLE[512]) == (2047, 2047, -2047)
    assert model.SIN_TABLE[128] == 1447


def test_wrong_table_entry_is_caught():
    sines = list(model.SIN_TABLE)
    sines[300] += 1
    assert 300 in table_errors(model.COS_TABLE, sines)


def test_wrong_table_entry_changes_a_case(monkeypatch):
    expected = model.read_words(gen_cases.CASE_DIR / "startup.out")
    cosines = list(model.COS_TABLE)
    cosines[0] -= 1
    monkeypatch.setattr(model, "COS_TABLE", cosines)
    reports = model.run_stimulus(model.read_words(gen_cases.CASE_DIR / "startup.in"))
    assert reports != expected


def test_table_address_rounds_the_phase():
    assert model.table_address(0) == 0
    assert model.table_address((1 << 13) - 1) == 0
    assert model.table_address(1 << 13) == 1
    assert model.table_address((1 << 24) - 1) == 0


# Gatherer

def test_group_sum_rounding():
    assert model.group_sum(0, 4) == 1
    assert model.group_sum(0, -4) == 0
    assert model.group_sum(0, -5) == -1
    assert model.group_sum(4 * 32767, 32767) == 20479
    assert model.group_sum(4 * -32768, -32768) == -20480


def test_history_words_of_one_repetition():
    detector = model.Detector()
    feed(detector, symbol(0, 100))
    feed(detector, repetition(1, 1000))

    # every symbol of the repetition has I = 1000 + bin and Q = -1000 - antenna
    for tone_bin in (0, 13, 47):
        memory = detector.memories[tone_bin // 12]
        for group in range(4):
            word = memory[model.history_address(0, group, tone_bin % 12)]
            expected_i = (5 * (1000 + tone_bin) + 4) >> 3
            assert model.history_samples(word) == ((expected_i, (5 * -1000 + 4) >> 3),
                                                   (expected_i, (5 * -1001 + 4) >> 3))
    assert detector.update_count == 1


def test_history_half_mask():
    data, mask = model.history_half(1, -2, 3)
    assert data == 0x0003FFFE00000000
    assert mask == 0xFFFFFFFF00000000
    memory = [0x1111222233334444]
    model.history_write(memory, 0, data, mask)
    assert memory[0] == 0x0003FFFE33334444


# Phase generator

@pytest.mark.parametrize("gap_shift", range(4))
@pytest.mark.parametrize("drift", [0, 2, 4000, -6000, 0x7FFFFE])
def test_phase_generator_follows_a_constant_drift_across_gaps(gap_shift, drift):
    frequency = 0x3A5F12
    gap = 1 << gap_shift
    samples = model.phase_sequence(frequency, drift, gap_shift, 20)
    for j, (_, phase) in enumerate(samples):
        time = (j // 4) * (3 + gap) + j % 4
        exact = frequency * time + drift * time * (time + 1) // 2
        assert phase == exact % (1 << 24)


def test_gap_drift_step_rounds_down():
    assert model.gap_drift_step(3, 1) == 4
    assert model.gap_drift_step(-3, 1) == (-5) & model.MASK24
    assert model.gap_drift_step(0x7FFFFF, 3) == (0x7FFFFF * 9 >> 1) & model.MASK24


def test_phase_generator_steps():
    samples = model.phase_sequence(100, 10, 2, 9)
    frequencies = [frequency for frequency, _ in samples]
    assert frequencies == [100, 110, 120, 130, 155, 180, 190, 200, 225]
    assert samples[4][1] == (110 + 120 + 130 + 4 * 155) % (1 << 24)


# Derotation and products

def test_derotation_removes_the_phase():
    for phase in (0, 0x123456, 0x800000, 0xF00000):
        angle = 2 * math.pi * phase / 2 ** 24
        sample = (round(16000 * math.cos(angle)), round(16000 * math.sin(angle)))
        zi, zq = model.derotate(sample, *model.table_lookup(phase))
        assert abs(zi - 16000 * 2047 / 65536) <= 1.5
        assert abs(zq) <= 3


def test_derotation_extremes():
    assert model.derotate((32767, 32767), 2047, -2047) == (0, 2047)
    assert model.derotate((-32768, -32768), 2047, 2047) == (-2047, 0)
    assert model.derotate((-32768, 32767), -2047, 2047) == (2047, 0)


def test_conjugate_product():
    assert model.conjugate_product((100, 0), (0, 100)) == (0, -312)
    assert model.conjugate_product((2047, 2047), (2047, 2047)) == (261888, 0)
    assert model.conjugate_product((-2048, -2048), (-2048, -2048)) == ((1 << 18) - 1, 0)
    assert model.conjugate_product((-2048, 0), (2047, 0)) == (-131008, 0)


# Transform and peak

def inverse_dft(sums):
    values = [0j] * 64
    for position, (i, q) in zip((1, 63, 6, 58), sums):
        values[position] = complex(i, q)
    return [sum(values[n] * cmath.exp(2j * math.pi * n * m / 64) for n in range(64)) / 64
            for m in range(64)]


def test_transform_matches_the_inverse_dft():
    # The twiddles scale by 2047/2048, which leaves about 1.5e-4 of the input.
    source = random.Random(3)
    for size in (1 << 23, 1 << 16, 300):
        sums = [(source.randint(-size, size - 1), source.randint(-size, size - 1))
                for _ in range(4)]
        outputs = model.timing_transform(sums)
        for value, exact in zip(outputs, inverse_dft(sums)):
            assert abs(complex(*value) - exact) < 3e-4 * size + 4


def test_transform_stage_zero():
    values = [(0, 0)] * 64
    values[1] = (1000, -1000)
    values[33] = (-1000, 1000)
    result = model.transform_stage(values, 0)
    assert result[1] == (0, 0)
    address = 16
    expected_i = (2000 * model.COS_TABLE[address] + 2000 * model.SIN_TABLE[address] + 2048) >> 12
    expected_q = (2000 * model.SIN_TABLE[address] - 2000 * model.COS_TABLE[address] + 2048) >> 12
    assert result[33] == (expected_i, expected_q)


@pytest.mark.parametrize("theta", [0.0, 0.1, 0.37, 0.649, 0.9])
def test_peak_at_the_timing(theta):
    sums = []
    for hop in model.HOP_ORDER:
        angle = 2 * math.pi * (0.2 - hop * theta)
        sums.append((round(400000 * math.cos(angle)), round(400000 * math.sin(angle))))
    peak_bin, metric, detected, peak = model.peak_search(model.timing_transform(sums), 1)
    assert abs(circular(peak_bin - 64 * theta, 64)) <= 0.5
    assert detected == 1
    assert abs(circular(model.cordic_angle(*peak) / 2 ** 24 - 0.2, 1.0)) < 0.005


def test_peak_ties_take_the_lowest_bin():
    outputs = [(0, 0)] * 64
    outputs[40] = (300, 400)
    outputs[9] = (-500, 0)
    outputs[50] = (0, 500)
    assert model.peak_search(outputs, 976) == (9, 976, 1, (-500, 0))
    assert model.peak_search(outputs, 977)[2] == 0


def test_metric_saturates():
    outputs = [((1 << 23) - 1, (1 << 23) - 1)] + [(0, 0)] * 63
    assert model.peak_search(outputs, 0)[1] == (1 << 32) - 1


# Estimator

def test_cordic_against_atan2():
    source = random.Random(5)
    for _ in range(500):
        angle = source.uniform(-math.pi, math.pi)
        radius = source.uniform(2000, (1 << 23) - 1)
        xi = round(radius * math.cos(angle))
        xq = round(radius * math.sin(angle))
        measured = model.cordic_angle(xi, xq) / 2 ** 24
        assert abs(circular(measured - angle / (2 * math.pi), 1.0)) < 2e-4


def test_cordic_angles():
    assert model.CORDIC_ANGLES[:3] == [2097152, 1238021, 654136]
    assert model.CORDIC_ANGLES[11] == 1304


def test_loop_filter():
    updated = model.loop_filter(0x100000, 0x000100, 0x010000, 2, 5, 1, True)
    assert updated == (0x104000, 0x000900, 0x106D00, 0x000900)
    updated = model.loop_filter(0x000010, 0x000000, -0x010000, 2, 5, 0, False)
    assert updated == (0xFFC010, 0xFFF800, 0xFFC010, 0xFFF800)
    updated = model.loop_filter(0, 0, -1, 31, 31, 3, True)
    assert updated == (0xFFFFFF, 0xFFFFFF, 0xFFFFF4, 0xFFFFFF)


# Report

def test_report_beats():
    first, second = model.report_beats(45, 300, 1, 63, 5, 0xDEADBEEF, 0xABCDEF, 0x123456)
    assert first == (45 << 57) | (44 << 49) | (1 << 48) | (63 << 42) | (5 << 32) | 0xDEADBEEF
    assert second == (1 << 63) | (45 << 57) | (44 << 49) | (0xABCDEF << 24) | 0x123456
    assert model.unpack_report(first, second)["drift"] == 0x123456
    assert model.unpack_report(first, second)["frequency"] == 0xABCDEF - (1 << 24)


# Framing and registers

def test_first_tagged_symbol_after_reset_is_dropped():
    detector = model.Detector()
    feed(detector, symbol(1))
    assert not detector.in_occasion
    feed(detector, repetition(0)[96:])
    assert detector.update_count == 0 and not detector.in_occasion
    feed(detector, repetition(1))
    assert detector.update_count == 1 and detector.format_error == 0


def malformed_after_start(broken):
    detector = model.Detector()
    feed(detector, symbol(0))
    feed(detector, symbol(1))
    feed(detector, broken)
    return detector


def test_duplicate_entry():
    beats = symbol(0)
    detector = malformed_after_start(beats[:50] + [beats[3]] + beats[50:])
    assert detector.format_error == 1 and not detector.in_occasion


def test_bin_above_47():
    beats = symbol(0)
    beats[7] = gen_cases.tone_word(0, 0, 48, 0, 0)
    detector = malformed_after_start(beats)
    assert detector.format_error == 1 and not detector.in_occasion


def test_untagged_beat_in_first_symbol():
    beats = symbol(1)
    beats[5] &= ~(1 << 39)
    detector = model.Detector()
    feed(detector, symbol(0))
    feed(detector, beats[:6])
    assert detector.format_error == 1 and not detector.in_occasion

    # the tagged beat after it starts an occasion again
    feed(detector, beats[6:])
    assert detector.in_occasion and len(detector.seen) == 90


def test_second_tagged_symbol_is_malformed():
    detector = malformed_after_start(symbol(1))
    assert detector.format_error == 1 and not detector.in_occasion


def test_dropping_until_the_next_occasion():
    beats = symbol(0)
    detector = malformed_after_start(beats[:10] + [beats[0]])
    feed(detector, repetition(0)[96:])
    assert detector.update_count == 0
    detector.write(model.REG_STATUS, 1)
    feed(detector, repetition(1))
    assert detector.update_count == 1 and detector.format_error == 0


def test_missing_beat_then_tag_starts_an_occasion():
    detector = model.Detector()
    feed(detector, symbol(0))
    feed(detector, repetition(1)[:96 * 3 - 1])
    feed(detector, repetition(1))
    assert detector.format_error == 1
    assert detector.update_count == 1 and detector.in_occasion


def test_tag_between_repetitions_is_no_error():
    detector = model.Detector()
    feed(detector, symbol(0))
    feed(detector, repetition(1))
    feed(detector, repetition(1))
    assert detector.format_error == 0 and detector.update_count == 2
    assert [model.unpack_report(*detector.reports[96 * k: 96 * k + 2])["rep"]
            for k in range(2)] == [0, 0]


def test_status_and_counts():
    detector = model.Detector()
    feed(detector, symbol(0))
    feed(detector, repetition(1))
    feed(detector, repetition(0))
    assert detector.read(model.REG_STATUS) == 0x0204
    assert detector.read(model.REG_UPDATE_COUNT) == 2
    beats = symbol(0)
    feed(detector, beats[:50] + beats[:1])
    assert detector.read(model.REG_STATUS) == 0x0201
    detector.write(model.REG_STATUS, 0xFFFFFFFE)
    assert detector.read(model.REG_STATUS) & 1 == 1
    detector.write(model.REG_STATUS, 1)
    assert detector.read(model.REG_STATUS) == 0x0200


def test_register_masks_and_resets():
    detector = model.Detector()
    assert [detector.read(address) for address in range(9)] == [
        model.BLOCK_ID, 0, 0x1000, 0x602, 0, 0, 0, 0, 0]
    for address in range(9):
        detector.write(address, 0xFFFFFFFF)
    assert [detector.read(address) for address in range(9)] == [
        model.BLOCK_ID, 0x1FF, 0xFFFFFFFF, 0x31F1F, 0xFFFFFF, 0xFFFFFF, 0, 0, 0]
    assert detector.read(0x10001) == 0x1FF
    detector.reset()
    assert detector.read(model.REG_LOOP) == 0x602


def test_cell_id_is_taken_at_the_occasion_start():
    detector = model.Detector()
    detector.write(model.REG_CELL_ID, 42)
    feed(detector, symbol(0))
    feed(detector, symbol(1))
    detector.write(model.REG_CELL_ID, 43)
    feed(detector, repetition(0)[96:])
    assert detector.hop_sequence.cell_id == 42
    feed(detector, repetition(1))
    assert detector.hop_sequence.cell_id == 43


def test_configuration_applies_from_the_next_update():
    detector = model.Detector()
    detector.write(model.REG_THRESHOLD, 0xFFFFFFFF)
    feed(detector, symbol(0))
    feed(detector, repetition(1, 3000))
    detector.write(model.REG_THRESHOLD, 0)
    feed(detector, repetition(0, 3000))
    flags = [model.unpack_report(*detector.reports[k: k + 2])["detected"]
             for k in range(0, 192, 2)]
    assert flags == [0] * 48 + [1] * 48


def test_track_state_restarts_from_the_initial_registers():
    generator = gen_cases.Generator([Preamble(4, 20e-6, 150.0, 0.0, 16000)], 9)
    detector = model.Detector()
    detector.write(model.REG_FREQ_INIT, 0x010000)
    detector.write(model.REG_DRIFT_INIT, 0x000200)
    feed(detector, generator.noise_symbol())
    feed(detector, generator.repetition(0))
    feed(detector, generator.repetition(0))

    # both updates start from the initial registers: F_upd - F = e >> 2, D_upd - D = e >> 6
    for start in (8, 96 + 8):
        report = model.unpack_report(*detector.reports[start: start + 2])
        frequency_step = model.signed(report["frequency"] - 0x010000, 24)
        drift_step = model.signed(report["drift"] - 0x000200, 24)
        assert report["rep"] == 0
        assert frequency_step != 0
        assert drift_step == frequency_step >> 4


def test_unknown_stimulus_code():
    with pytest.raises(ValueError):
        model.run_stimulus([4 << 60])


# Tracking against the generator's true values

def test_frequency_and_timing_at_300_hz():
    results = track(Preamble(5, 26.7e-6, 300.0, 0.0, 16000), 16)
    for report in results[-4:]:
        frequency = report["frequency"] / 2 ** 24
        assert abs(circular(frequency - report["true_frequency"], 1.0)) < 0.02
        assert abs(circular(report["bin"] - gen_cases.timing_bin(26.7e-6), 64)) <= 1


def test_frequency_wraps_at_066_turn():
    results = track(Preamble(17, 173e-6, 0.66 / GROUP_S, 0.0, 16000), 16)
    for report in results[-4:]:
        assert abs(report["frequency"] / 2 ** 24 + 0.34) < 0.02
        assert abs(circular(report["bin"] - gen_cases.timing_bin(173e-6), 64)) <= 1


@pytest.mark.parametrize("gap_shift", [0, 3])
def test_drift_converges(gap_shift):
    drift = 1000.0
    results = track(Preamble(30, 20e-6, 100.0, drift, 16000), 20, gap_shift=gap_shift)
    for report in results[-4:]:
        frequency = report["frequency"] / 2 ** 24
        assert abs(circular(frequency - report["true_frequency"], 1.0)) < 0.02
    average = sum(report["drift"] for report in results[-4:]) / 4
    assert abs(average / gen_cases.drift_word(drift) - 1) < 0.25


# Case files

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_are_current(name):
    stimulus, expected = gen_cases.case_files(name)
    assert (gen_cases.CASE_DIR / f"{name}.in").read_text() == stimulus
    assert (gen_cases.CASE_DIR / f"{name}.out").read_text() == expected


def test_case_line_budget():
    total = sum(len(model.read_words(gen_cases.CASE_DIR / f"{name}.in"))
                for name in gen_cases.CASES)
    assert total < 86000


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_name_their_generator(name):
    for suffix in (".in", ".out"):
        lines = (gen_cases.CASE_DIR / f"{name}{suffix}").read_text().splitlines()
        assert lines[0] == gen_cases.HEADER.strip()
        assert not any(line.startswith("#") for line in lines[1:])


def test_case_file_without_a_word_is_refused(tmp_path):
    path = tmp_path / "bad.in"
    path.write_text(gen_cases.HEADER + "0000000000000001\nnot a word\n")
    with pytest.raises(ValueError):
        model.read_words(path)


def test_workload_detects_present_candidates_only():
    reports = model.read_words(gen_cases.CASE_DIR / "workload.out")
    present = {preamble.candidate: preamble for preamble in gen_cases.WORKLOAD_PREAMBLES}
    assert len(reports) == 12 * 96
    for rep in range(12):
        for candidate in range(48):
            report = model.unpack_report(*reports[96 * rep + 2 * candidate:
                                                  96 * rep + 2 * candidate + 2])
            assert report["detected"] == int(candidate in present)
            if candidate in present and rep >= 9:
                timing = gen_cases.timing_bin(present[candidate].delay_s)
                assert abs(circular(report["bin"] - timing, 64)) <= 1


def test_descending_case_starts_each_symbol_at_bin_47():
    words = [word for word in model.read_words(gen_cases.CASE_DIR / "descending.in")
             if word >> 60 == model.OP_BEAT]
    assert all((words[k] >> 32) & 0x3F == 47 for k in range(0, len(words), 96))


def test_occasions_case_framing():
    detector = model.Detector()
    model.run_stimulus(model.read_words(gen_cases.CASE_DIR / "occasions.in"), detector)
    reps = [model.unpack_report(*detector.reports[k: k + 2])["rep"]
            for k in range(0, len(detector.reports), 96)]
    assert reps == [0, 1, 2, 0, 1, 2]
    assert detector.format_error == 1


# Rounding case

def rounding_replay():
    """Derotation and product sums, before rounding, of every candidate and antenna."""
    detector = model.Detector()
    model.run_stimulus(model.read_words(gen_cases.CASE_DIR / "rounding.in"), detector)
    phases = model.phase_sequence(gen_cases.ROUNDING_FREQ, 0, 0, 4)
    replays = {}
    for candidate in range(48):
        addresses = model.replay_addresses(candidate, 0, 0, [0])
        words = [detector.memories[candidate // 12][address] for address in addresses]
        for antenna in range(2):
            rotations = []
            derotated = []
            for group, word in enumerate(words):
                yi, yq = model.history_samples(word)[antenna]
                cosine, sine = model.table_lookup(phases[group][1])
                rotations.append((yi * cosine + yq * sine, yq * cosine - yi * sine))
                derotated.append(model.derotate((yi, yq), cosine, sine))
            products = [(current[0] * previous[0] + current[1] * previous[1],
                         current[1] * previous[0] - current[0] * previous[1])
                        for previous, current in zip(derotated, derotated[1:])]
            replays[(candidate, antenna)] = rotations, products
    return replays


def test_rounding_case_sits_on_the_boundaries():
    for (candidate, antenna), (rotations, products) in rounding_replay().items():
        low_bits = 0x8000 if candidate % 2 == 0 else 0x7FFF
        product_bits = (16, 15) if candidate % 4 < 2 else (15, 16)
        assert all(low_bits in (i % 65536, q % 65536) for i, q in rotations[1:])
        assert all((i % 32, q % 32) == product_bits for i, q in products)


def rounded_with(derotation_bias, product_bias):
    def derotate(sample, cosine, sine):
        yi, yq = sample
        return (model.saturate((yi * cosine + yq * sine + derotation_bias) >> 16, 12),
                model.saturate((yq * cosine - yi * sine + derotation_bias) >> 16, 12))

    def conjugate_product(current, previous):
        return (model.saturate((current[0] * previous[0] + current[1] * previous[1]
                                + product_bias) >> 5, 19),
                model.saturate((current[1] * previous[0] - current[0] * previous[1]
                                + product_bias) >> 5, 19))

    return derotate, conjugate_product


@pytest.mark.parametrize("derotation_bias, product_bias",
                         [(32767, 16), (32769, 16), (32768, 15), (32768, 17)])
def test_rounding_case_sees_a_one_unit_bias_change(monkeypatch, derotation_bias, product_bias):
    words = model.read_words(gen_cases.CASE_DIR / "rounding.in")
    expected = model.read_words(gen_cases.CASE_DIR / "rounding.out")
    derotate, conjugate_product = rounded_with(32768, 16)
    monkeypatch.setattr(model, "derotate", derotate)
    monkeypatch.setattr(model, "conjugate_product", conjugate_product)
    assert model.run_stimulus(words) == expected

    derotate, conjugate_product = rounded_with(derotation_bias, product_bias)
    monkeypatch.setattr(model, "derotate", derotate)
    monkeypatch.setattr(model, "conjugate_product", conjugate_product)
    reports = model.run_stimulus(words)
    changed = [candidate for candidate in range(48)
               if reports[2 * candidate: 2 * candidate + 2]
               != expected[2 * candidate: 2 * candidate + 2]]
    assert changed


# Rounding points of the lane and the transform

# step and bias of each rounding point
ROUNDING_POINTS = {"derotation": (1 << 16, 1 << 15), "product": (32, 16),
                   "sum": (2, 1), "rotation": (4096, 1 << 11)}


def boundary_counts(names):
    """How often each rounding point lands on its exact half and just below it.

    A bias one unit lower rounds the exact half down, and one unit higher
    rounds the value just below it up.
    """
    counts = {}

    def count(point, stage, part, value):
        step, bias = ROUNDING_POINTS[point]
        for side, residue in (("half", -bias % step), ("below", (-bias - 1) % step)):
            key = (point, stage, part, side)
            counts[key] = counts.get(key, 0) + (value % step == residue)

    derotate = model.derotate
    conjugate_product = model.conjugate_product
    transform_stage = model.transform_stage

    def counting_derotate(sample, cosine, sine):
        yi, yq = sample
        count("derotation", None, "I", yi * cosine + yq * sine)
        count("derotation", None, "Q", yq * cosine - yi * sine)
        return derotate(sample, cosine, sine)

    def counting_product(current, previous):
        count("product", None, "I", current[0] * previous[0] + current[1] * previous[1])
        count("product", None, "Q", current[1] * previous[0] - current[0] * previous[1])
        return conjugate_product(current, previous)

    def counting_stage(values, stage):
        half = 32 >> stage
        for base in range(0, 64, 2 * half):
            for i in range(half):
                u = values[base + i]
                v = values[base + i + half]
                for bias, (point, part) in enumerate((("sum", "I"), ("sum", "Q"),
                                                      ("rotation", "I"), ("rotation", "Q"))):
                    count(point, stage, part, gen_cases.unrounded(u, v, stage, i, bias))
        return transform_stage(values, stage)

    model.derotate = counting_derotate
    model.conjugate_product = counting_product
    model.transform_stage = counting_stage
    try:
        for name in names:
            model.run_stimulus(model.read_words(gen_cases.CASE_DIR / f"{name}.in"))
    finally:
        model.derotate = derotate
        model.conjugate_product = conjugate_product
        model.transform_stage = transform_stage
    return counts


def missed_boundaries(names):
    counts = boundary_counts(names)
    assert len(counts) == 2 * 2 * (2 + 2 * 6)
    return [key for key, total in counts.items() if total == 0]


def test_rounding_run_puts_every_rounding_point_on_its_boundaries():
    # the bench's rounding run plays both cases
    assert missed_boundaries(["rounding", "halving"]) == []


def test_a_generated_signal_misses_boundaries():
    missed = missed_boundaries(["startup"])
    assert ("rotation", 0, "I", "half") in missed
    assert ("derotation", None, "I", "half") in missed


def test_biased_stage_matches_the_model():
    source = random.Random(11)
    for stage in range(6):
        values = [(source.randint(-(1 << 22), 1 << 22), source.randint(-(1 << 22), 1 << 22))
                  for _ in range(64)]
        assert gen_cases.transform_stage_biased(values, stage) == model.transform_stage(
            values, stage)


def biased_in_one_stage(changed_stage, biases):
    def transform_stage(values, stage):
        return gen_cases.transform_stage_biased(
            values, stage, biases if stage == changed_stage else gen_cases.TRANSFORM_BIASES)
    return transform_stage


@pytest.mark.parametrize("stage", range(6))
@pytest.mark.parametrize("change", gen_cases.BIAS_CHANGES)
def test_halving_case_sees_each_bias_change_in_each_stage(monkeypatch, stage, change):
    words = model.read_words(gen_cases.CASE_DIR / "halving.in")
    expected = model.read_words(gen_cases.CASE_DIR / "halving.out")
    biases = list(gen_cases.TRANSFORM_BIASES)
    biases[change[0]] = change[1]
    monkeypatch.setattr(model, "transform_stage", biased_in_one_stage(stage, biases))
    reports = model.run_stimulus(words)

    # the candidate built for the change reports otherwise
    candidate = 8 * stage + gen_cases.BIAS_CHANGES.index(change)
    assert reports[2 * candidate: 2 * candidate + 2] != expected[2 * candidate: 2 * candidate + 2]


@pytest.mark.parametrize("change", gen_cases.BIAS_CHANGES)
def test_halving_case_sees_each_bias_change_in_every_stage(monkeypatch, change):
    # as the RTL has it: one butterfly for all six stages
    words = model.read_words(gen_cases.CASE_DIR / "halving.in")
    expected = model.read_words(gen_cases.CASE_DIR / "halving.out")
    biases = list(gen_cases.TRANSFORM_BIASES)
    biases[change[0]] = change[1]
    monkeypatch.setattr(model, "transform_stage",
                        lambda values, stage: gen_cases.transform_stage_biased(values, stage, biases))
    assert model.run_stimulus(words) != expected


def test_lane_saturation_is_out_of_reach():
    # Group sums lie within -20480 .. 20479 (see test_group_sum_rounding).
    turn = max(abs(cosine) + abs(sine)
               for cosine, sine in zip(model.COS_TABLE, model.SIN_TABLE))
    derotated = (20480 * turn + (1 << 15)) >> 16
    assert derotated == 905
    assert derotated < 2047
    assert (2 * derotated * derotated + 16) >> 5 < (1 << 18) - 1
