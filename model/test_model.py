import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from channel import Channel, default_table, frame, job_frames, random_codeword, sense_reads, stripe_members
from gen_code import RTL_PATH, build_table, check_table, components, load_table, write_rtl, write_table
from gen_tables import PROB_PATH, THRESHOLD_PATH, probability, threshold, write_prob, write_threshold
from gen_tables import check as check_generated_tables
from sre_model import (CELLS, CHECK_INPUT_LIMIT, Beat, Code, Config, Decoder, check_node_sequential,
                       check_schedule, estimate, hard_decision, ingest, run_job, to_natural, to_words)


@pytest.fixture(scope="module")
def code():
    return Code()


def test_committed_table_is_the_generated_one():
    assert (load_table() == build_table()).all()


def test_code_table_rules_hold():
    assert check_table(load_table()) == []


def test_bank_rule_break_is_caught():
    table = load_table()
    table[5, [0, 2]] = table[5, [2, 0]]
    assert any("bank rule" in failure for failure in check_table(table))


def shared_information_columns(table, row, later):
    position = dict(zip(table[row, :, 0].tolist(), range(32)))
    return [(position[b], j) for j, b in enumerate(table[later, :, 0].tolist()) if b in position and b < 112]


@pytest.mark.parametrize("row", [6, 15])
def test_shift_step_break_is_caught(row):
    table = load_table()
    later = (row + 1) % 16
    j_row, j_later = shared_information_columns(table, row, later)[0]
    table[later, j_later, 1] = (table[row, j_row, 1] + 2 + 4 * 5) % 256
    failures = check_table(table)
    assert any(f"from row {row} to row {later}" in failure for failure in failures)


def test_graph_is_one_component():
    assert components(load_table()) == 1


def one_residue_per_column(table):
    # the stricter rule, every shift of a column moved to the residue of its first one
    table = table.copy()
    for b in range(128):
        where = table[:, :, 0] == b
        residue = table[:, :, 1][where][0] % 4
        table[:, :, 1][where] = table[:, :, 1][where] - table[:, :, 1][where] % 4 + residue
    return table


def test_split_graph_is_caught(tmp_path):
    table = one_residue_per_column(load_table())
    assert components(table) == 4
    path = tmp_path / "split.txt"
    write_table(table, path)
    script = Path(__file__).resolve().parent / "gen_code.py"
    run = subprocess.run([sys.executable, script, "--check", path], capture_output=True, text=True)
    assert run.returncode == 1 and "the Tanner graph has 4 connected components" in run.stdout


def test_committed_rtl_is_the_generated_one(tmp_path):
    write_rtl(load_table(), tmp_path / "code.sv")
    write_prob(tmp_path / "prob.sv")
    write_threshold(tmp_path / "threshold.sv")
    for produced, committed in (("code.sv", RTL_PATH), ("prob.sv", PROB_PATH), ("threshold.sv", THRESHOLD_PATH)):
        assert (tmp_path / produced).read_text() == committed.read_text()


def test_four_cycle_is_caught():
    table = load_table()
    rows = [set(table[r, :, 0].tolist()) for r in range(16)]
    r, s = 3, 9
    first, second = sorted(rows[r] & rows[s] - set(range(112, 128)))[:2]
    shift = {(q, b): table[q, j, 1] for q in (r, s) for j, b in enumerate(table[q, :, 0])}
    j = list(table[s, :, 0]).index(second)
    table[s, j, 1] = (shift[(s, first)] - shift[(r, first)] + shift[(r, second)]) % 256
    assert any("4-cycle" in failure for failure in check_table(table))


def test_schedule_has_no_stall_or_bank_conflict(code):
    assert check_schedule(code) == ([], [])


def test_schedule_check_sees_a_stall():
    # give a column of two consecutive block rows shift residues that meet across the row boundary
    table = load_table()
    for r in range(15):
        for j2, column in enumerate(table[r + 1, :, 0]):
            positions = list(table[r, :, 0])
            if column < 112 and column in positions and positions.index(column) >= j2 - 10:
                j1 = positions.index(column)
                table[r + 1, j2, 1] = (table[r, j1, 1] + 3) % 256
                stalls, _ = check_schedule(Code(table))
                assert stalls
                return
    pytest.fail("no column to break")


def test_schedule_check_sees_a_bank_conflict():
    table = load_table()
    table[5, [0, 2]] = table[5, [2, 0]]
    _, conflicts = check_schedule(Code(table))
    assert conflicts


def test_order_within_a_row_keeps_every_posterior(code):
    # positions j and j ^ 8 share their bank, and a tie at the minimum gives every message the same magnitude
    table = load_table()[:, np.arange(32) ^ 8]
    swapped = Code(table)
    assert check_table(table) == [] and check_schedule(swapped) == ([], [])
    rng = np.random.default_rng(6)
    word = random_codeword(code, rng)
    channel = Channel(0.45, 7)
    bins = sum(read.astype(np.int64) for read in sense_reads(word, channel, rng))
    llr = np.array(default_table(channel))[bins]
    decoders = [Decoder(code, 1), Decoder(swapped, 1)]
    for decoder in decoders:
        decoder.load(llr)
    other_edge = 0
    for _ in range(4):
        assert decoders[0].iterate() == decoders[1].iterate()
        assert (decoders[0].posterior == decoders[1].posterior).all()
        other_edge += np.count_nonzero(decoders[0].index != decoders[1].index ^ 8)
    assert other_edge > 0


def test_generated_tables_match_exact_values():
    assert check_generated_tables() == []


def test_generated_table_errors_are_caught():
    assert check_generated_tables(probability_of=lambda p: probability(p) + (p == 3)) == ["p(3)"]
    assert check_generated_tables(threshold_of=lambda m: threshold(m) + (m == 7)) == ["C_7"]
    assert "threshold wider than 33 bits" in check_generated_tables(threshold_of=lambda m: threshold(m) << 1)


def test_encoding_gives_zero_syndrome(code):
    word = random_codeword(code, np.random.default_rng(1))
    assert not code.syndrome(word).any()
    assert word.any()


def test_word_order_round_trip():
    natural = np.arange(CELLS)
    assert (to_natural(to_words(natural)) == natural).all()


def test_check_node_matches_the_sequential_rule(code):
    rng = np.random.default_rng(2)
    decoder = Decoder(code, 1)
    decoder.load(rng.integers(-31, 32, CELLS))
    decoder.iterate()
    for g in (0, 17, 63):
        posterior = decoder.posterior[code.column[g][:, None], code.residue[g][:, None], code.element[g]]
        old = decoder.message(g, decoder.edge_sign[g])
        decoder.row_group(g)
        q = posterior - old
        for lane in (0, 5, 63):
            magnitudes = np.minimum(np.abs(q[:, lane]), CHECK_INPUT_LIMIT)
            expected = check_node_sequential(magnitudes, (q[:, lane] < 0).astype(int))
            record = (decoder.min1[g, lane], decoder.min2[g, lane], decoder.index[g, lane],
                      int(decoder.product[g, lane]))
            assert record == expected


def test_strong_inputs_give_capped_messages(code):
    decoder = Decoder(code, 1)
    decoder.load(np.full(CELLS, -31))
    decoder.iterate()
    assert (decoder.min1 == CHECK_INPUT_LIMIT).all() and (decoder.min2 == CHECK_INPUT_LIMIT).all()
    assert (decoder.message(0, decoder.edge_sign[0]) == 1 - CHECK_INPUT_LIMIT).all()


def test_decoder_corrects_a_lightly_noisy_word(code):
    rng = np.random.default_rng(3)
    word = random_codeword(code, rng)
    channel = Channel(0.27, 7)
    bins = sum(read.astype(np.int64) for read in sense_reads(word, channel, rng))
    llr = np.array(default_table(channel))[bins]
    assert (hard_decision(llr) != word).sum() > 0
    decoder = Decoder(code, 1)
    decoder.load(llr)
    for _ in range(5):
        if decoder.iterate().converged:
            break
    assert (hard_decision(decoder.posterior_natural()) == word).all()


def decode_frame(code, sigma, seed, limit, iterations=20):
    rng = np.random.default_rng(seed)
    word = random_codeword(code, rng)
    channel = Channel(sigma, 7)
    bins = sum(read.astype(np.int64) for read in sense_reads(word, channel, rng))
    llr = np.array(default_table(channel))[bins]
    decoder = Decoder(code, 1, limit)
    decoder.load(llr)
    errors = [int((hard_decision(llr) != word).sum())]
    for _ in range(iterations):
        converged = decoder.iterate().converged
        errors.append(int((hard_decision(decoder.posterior_natural()) != word).sum()))
        if converged:
            break
    return converged, errors


# a frame collapses when it ends with more wrong decisions than the channel gave it
def unstable_frames(code, frames, limit=CHECK_INPUT_LIMIT):
    failures = []
    for sigma, seed in frames:
        converged, errors = decode_frame(code, sigma, seed, limit)
        if not converged or errors[-1] or max(errors) > errors[0]:
            failures.append((sigma, seed, errors))
    return failures


STABILITY_FRAMES = [(sigma, seed) for sigma in (0.30, 0.35, 0.40, 0.45) for seed in range(3)]


def test_noisy_frames_converge_without_collapse(code):
    assert unstable_frames(code, STABILITY_FRAMES) == []


def test_stability_check_sees_a_collapse(code):
    # with a check-node input of up to 15 this frame nearly converges and then collapses
    failures = unstable_frames(code, [(0.35, 0)], limit=15)
    assert failures and max(failures[0][2]) > 2000


def test_estimate_edges():
    bins = np.array([0, 0, 1, 1, 2, 2, 3, 5])
    posterior = np.array([20, 31, -31, -20, 0, 0, 2, -2])
    table, counts, sums = estimate(bins, posterior, [1, 2, 3, 4, 5, 6, 7, -8])
    assert counts[4] == counts[6] == counts[7] == 0
    assert [table[4], table[6], table[7]] == [5, 7, -8]
    assert table[0] == 15 and table[1] == -15
    assert sums[2] == 16 and table[2] == 0
    assert sums[3] == 2 and table[3] == 2
    assert sums[5] == 14 and table[5] == -2


def test_estimate_is_the_rounded_logarithm():
    rng = np.random.default_rng(4)
    for _ in range(500):
        low, high = sorted(rng.integers(-31, 32, 2))
        posterior = rng.integers(low, high + 1, int(rng.integers(1, 3000)))
        ones = sum(probability(int(p)) for p in posterior)
        zeros = 16 * len(posterior) - ones
        if ones == 0 or zeros == 0:
            expected = 15 if ones == 0 else -15
        else:
            ratio = math.log(zeros / ones)
            if abs(abs(ratio) % 1 - 0.5) < 1e-6:
                continue
            expected = int(math.copysign(min(math.floor(abs(ratio) + 0.5), 15), ratio))
        table, _, _ = estimate(np.zeros(len(posterior), dtype=np.int64), posterior, [0] * 8)
        assert table[0] == expected


def test_estimate_is_symmetric():
    rng = np.random.default_rng(5)
    bins = rng.integers(0, 8, 5000)
    posterior = np.clip(3 * (4 - bins) + rng.integers(-6, 7, 5000), -31, 31)
    table, _, _ = estimate(bins, posterior, [0] * 8)
    mirrored, _, _ = estimate(bins, -posterior, [0] * 8)
    assert table == [-entry for entry in mirrored]
    assert len(set(table)) > 4


def test_config_round_trip():
    config = Config(True, 7, 5, 3, 9, 2, 1, 2, 17, [15, -15, 0, 1, -1, 3, -3, 7], [-16 + 1] * 8)
    assert Config.from_writes(config.writes()) == config


def test_table_write_of_minus_16_stores_minus_15():
    assert Config.from_writes([(0x040, 0xFFFF_FFF0)]).table_a[0] == -15


def test_ingest_errors_and_drops():
    config = Config(False, 1, 0, 0)
    bits = np.zeros(CELLS, dtype=np.uint8)
    beats = frame(bits, 0)
    result = ingest(config, [beats[5], beats[6]] + beats)
    assert result.error == 0 and result.dropped == 2
    bad = list(beats)
    bad[10] = Beat(bad[10].data, bad[10].user, 1)
    assert ingest(config, bad).error == 1
    assert ingest(config, frame(bits, 1)).error == 2
    assert ingest(config, frame(bits, 3)).error == 2


def test_config_error():
    outcome = run_job(Config(True, 1, 1, 0), [])
    assert outcome.error == 3 and outcome.result == 0x31 and not outcome.frames


def test_committed_cases_match_the_model(code):
    from gen_cases import CASES, CASES_DIR
    from sre_model import beat_word, info_words, read_case, read_hex_lines
    for case, _ in CASES:
        prefix = CASES_DIR / case.name
        config, beats = read_case(prefix)
        outcome = run_job(config, beats, code)
        assert [beat_word(beat) for beat in outcome.output_beats()] == read_hex_lines(f"{prefix}.out")
        assert info_words(outcome) == read_hex_lines(f"{prefix}.info")


@pytest.mark.parametrize("name, wrong_check", [("iter_limit", "flip_last"), ("one_member", "em_edges"),
                                               ("workload", "second_only"), ("iter_limit", "one_member"),
                                               ("second_only", "em_member_b"), ("workload", "em_member_b")])
def test_case_checks_reject_another_case(code, name, wrong_check):
    from gen_cases import CASES, build
    cases = {case.name: (case, check) for case, check in CASES}
    case, _ = cases[name]
    _, check = cases[wrong_check]
    config, beats, failing = build(case, code)
    with pytest.raises(AssertionError):
        check(run_job(config, beats, code), failing, case, code)


def test_case_comparison_sees_a_changed_beat(tmp_path):
    from gen_cases import CASES_DIR
    for suffix in (".cfg", ".in", ".out", ".info"):
        lines = (CASES_DIR / f"iter_limit{suffix}").read_text().splitlines()
        if suffix == ".out":
            lines[5] = f"{int(lines[5], 16) ^ 1 << 40:035x}"
        (tmp_path / f"iter_limit{suffix}").write_text("\n".join(lines) + "\n")
    script = Path(__file__).resolve().parent / "sre_model.py"
    run = subprocess.run([sys.executable, script, tmp_path / "iter_limit"], capture_output=True, text=True)
    assert run.returncode == 1 and "output beats differ" in run.stdout


def test_member_b_collapse_and_the_estimating_rerun(code):
    # stripe 1020 of the drifted point of model/member_b_study.py
    rng = np.random.default_rng(1020)
    failing, goods = stripe_members(code, rng, True, 3)
    reads = [sense_reads(member, Channel(0.59, 7, 0.25, -0.3), rng) for member in failing]
    table = default_table(Channel(0.59, 7))
    beats = job_frames(reads[0], reads[1], goods, None)
    outcome = run_job(Config(True, 7, 7, 3, 20, 0, 0, 1, 0, list(table), list(table), False), beats, code)
    assert not any(trace.converged for trace in outcome.members)
    assert (outcome.frames[1][2] != failing[1]).sum() > 20_000

    rerun = run_job(Config(True, 7, 7, 3, 60, 15, 1, 1, 0, list(table), list(table), False), beats, code)
    assert rerun.result >> 1 & 1
    assert all((bits == failing[member]).all() for member, _, bits in rerun.frames)


def committed_case(code, name, ext_limit=None):
    from gen_cases import CASES_DIR
    from sre_model import read_case
    config, beats = read_case(CASES_DIR / name)
    if ext_limit is not None:
        config.ext_limit = ext_limit
    return config, beats, run_job(config, beats, code)


def test_ext_limit_field_and_reset_value():
    from sre_model import DEC_CFG
    config = Config(True, 7, 7, 3, 20, 0, 0, 1, 0, [0] * 8, [0] * 8, True)
    decode = dict(config.writes())[DEC_CFG]
    assert decode == 0x0110_0014
    assert Config.from_writes(config.writes()) == config
    assert not Config.from_writes([(DEC_CFG, decode & ~(1 << 20))]).ext_limit
    assert Config.from_writes([]).ext_limit and Config().ext_limit


@pytest.mark.parametrize("name", ["second_only", "neither", "em_member_b"])
def test_release_cases_run_without_the_limit(code, name):
    config, _, outcome = committed_case(code, name)
    assert not config.ext_limit
    assert np.abs(outcome.extrinsic).max() > 4


def test_limit_bounds_the_stored_extrinsic(code):
    _, _, free = committed_case(code, "second_only", False)
    _, _, limited = committed_case(code, "second_only", True)
    assert np.count_nonzero(np.abs(free.extrinsic) > 4) > 1000
    assert np.abs(limited.extrinsic).max() == 4
    assert (limited.extrinsic == np.clip(free.extrinsic, -4, 4)).all()


def test_limit_leaves_member_a_and_its_prepass_alone(code):
    # B's table is doubled, so that A's start and its restart after the estimate see |L_B| up to 8
    config, beats, _ = committed_case(code, "em_member_b")
    config.table_b = [2 * entry for entry in config.table_b]
    outcomes = []
    for ext_limit in (False, True):
        config.ext_limit = ext_limit
        outcomes.append(run_job(config, beats, code))
    free, limited = outcomes
    assert max(abs(entry) for entry in config.table_b) > 4
    assert free.members[0].rounds == 1 and not free.members[0].converged
    assert free.members[0] == limited.members[0]
    assert (limited.extrinsic == np.clip(free.extrinsic, -4, 4)).all()


def test_every_start_of_member_b_reads_the_limited_extrinsic(code):
    from sre_model import KIND_B, MemberTrace, decode_member, flip
    config, beats, limited = committed_case(code, "em_member_b", True)
    _, _, free = committed_case(code, "em_member_b", False)
    b = limited.members[1]
    assert b.rounds == 1 and b.iterations > config.em_after

    received = ingest(config, beats)
    tables = {KIND_B: list(config.table_b)}
    extrinsic = np.clip(free.extrinsic, -4, 4)
    trace = MemberTrace(KIND_B)
    decode_member(config, code, KIND_B, tables, received.bins_b,
                  lambda: np.asarray(tables[KIND_B])[received.bins_b] + flip(received.stripe, extrinsic), trace)
    assert trace == b
    assert free.members[1] != b


def test_limit_leaves_a_one_member_job_alone(code):
    from sre_model import beat_word, info_words
    _, _, free = committed_case(code, "one_member", False)
    _, _, limited = committed_case(code, "one_member", True)
    assert free.extrinsic is None and limited.extrinsic is None
    assert info_words(free) == info_words(limited)
    assert [beat_word(beat) for beat in free.output_beats()] == [beat_word(beat) for beat in limited.output_beats()]


def test_limit_cases_differ_only_in_the_limit():
    from gen_cases import CASES_DIR
    from sre_model import DEC_CFG, read_hex_lines
    on, off = (CASES_DIR / "ext_limit_on", CASES_DIR / "ext_limit_off")
    assert read_hex_lines(f"{on}.in") == read_hex_lines(f"{off}.in")
    writes_on, writes_off = (read_hex_lines(f"{prefix}.cfg") for prefix in (on, off))
    assert [word ^ on_word for word, on_word in zip(writes_off, writes_on)] == [
        1 << 20 if word >> 32 == DEC_CFG else 0 for word in writes_off]
    assert read_hex_lines(f"{on}.out") != read_hex_lines(f"{off}.out")


@pytest.mark.parametrize("name, ext_limit, wrong_check", [("second_only", True, "ext_limit_on"),
                                                          ("em_member_b", False, "ext_limit_off")])
def test_limit_case_checks_need_a_collapse(code, name, ext_limit, wrong_check):
    from dataclasses import replace
    from gen_cases import CASES, build
    cases = {case.name: (case, check) for case, check in CASES}
    case = replace(cases[name][0], ext_limit=ext_limit)
    _, check = cases[wrong_check]
    config, beats, failing = build(case, code)
    with pytest.raises(AssertionError):
        check(run_job(config, beats, code), failing, case, code)
