import json
import random
import sys
from collections import defaultdict, deque
from dataclasses import replace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = Path(__file__).resolve().parent / "cases"
sys.path.insert(0, str(ROOT / "model"))

from hxu_reference import (  # noqa: E402
    BROADCAST,
    CONFIGURATION,
    CORES,
    EAST,
    FIFO_DEPTH,
    HALO,
    READ,
    RESERVED,
    ROW_START,
    WEST,
    BankArbiter,
    BankCycleModel,
    Beat,
    Chain,
    Cluster,
    Configuration,
    WriteBeat,
    decode_packet,
    encode_packet,
    fab_flush_ready_edge,
    from_gray,
    full_load_cycles_per_row,
    gray,
    hop_decision,
    make_tag,
    packet_beat,
    row_stream,
    tag_kind,
    tag_layer,
    tag_row,
)


# stimulus and checks

def row_data(source, number, beat):
    return (source + 1) << 32 | number << 8 | beat


def halo_row(source, number, layer, length):
    tag = make_tag(layer, HALO, number)
    return [Beat(row_data(source, number, beat), tag) for beat in range(length)]


def send_beats(cluster, core, beats, limit=2000):
    for beat in beats:
        for _ in range(limit):
            status = cluster.send_beat(core, beat.data, beat.tag)
            if status != "not_ready":
                break
            cluster.step()
        else:
            raise AssertionError(f"core {core} stayed unready")
        assert status == "accepted"


def send_row(cluster, core, number, layer=0):
    send_beats(cluster, core, halo_row(core, number, layer, cluster.configuration.row_length))
    cluster.settle()


def send_round(cluster, number, layer=0, cores=range(CORES)):
    for core in cores:
        send_row(cluster, core, number, layer)


def link_row(number, layer, length, source=99):
    beats = halo_row(source, number, layer, length)
    first = Beat(beats[0].data, make_tag(layer, ROW_START, number))
    return [first] + beats[1:]


def push_link(cluster, side, beats):
    for beat in beats:
        for _ in range(2000):
            if cluster.send_link(side, beat):
                break
            cluster.step()
        else:
            raise AssertionError("link input stayed unready")
    cluster.settle()


def split_rows(beats, length):
    return [beats[start:start + length] for start in range(0, len(beats), length)]


def row_number(row):
    return (row[0].data >> 8) & 0xFFFFFF


def is_whole_row(row, source):
    number = row_number(row)
    return all(beat.data == row_data(source, number, index) for index, beat in enumerate(row))


def check_grants_follow_rows(events, configuration, borders=()):
    complete = defaultdict(int)
    grants = 0
    for event in events:
        if event[0] == "row":
            _, bank, layer, side = event
            complete[(bank, layer, side)] += 1
        elif event[0] == "grant":
            _, bank, layer, _ = event
            grants += 1
            for side in (WEST, EAST):
                if (bank, side) in borders:
                    continue
                assert complete[(bank, layer, side)] >= configuration.halo_depth, event
                complete[(bank, layer, side)] -= configuration.halo_depth
    return grants


def check_no_ring_overfilled(cluster):
    for bank in cluster.banks:
        for ring in bank.rings.values():
            assert ring.held <= cluster.configuration.ring_depth


# configuration

def test_reset_configuration():
    cluster = Cluster()
    assert cluster.configuration == Configuration(2, 2, 32, 2, False, False)
    assert cluster.configuration.is_valid()
    assert not cluster.west_cfg_reject
    assert all(cluster.credit(core) == 0 for core in range(CORES))
    assert all(bank.next_layer == 0 for bank in cluster.banks)


def test_packet_cases():
    cases = json.loads((CASES / "configuration_packets.json").read_text())["packets"]
    for case in cases:
        fields = {key: case[key] for key in
                  ("layers", "halo_depth", "row_length", "ring_depth", "west_border", "east_border")}
        configuration = Configuration(**fields)
        data = int(case["data"], 16)
        assert encode_packet(configuration, case["hop_count"]) == data, case["name"]
        assert decode_packet(data) == (case["hop_count"], configuration), case["name"]
        assert decode_packet(data | 0xABCD << 19 | 1 << 255) == (case["hop_count"], configuration)
        assert configuration.is_valid() == case["valid"], case["name"]

        cluster = Cluster()
        push_link(cluster, WEST, [packet_beat(configuration, 0)])
        assert cluster.west_cfg_reject == (not case["valid"]), case["name"]
        expected = configuration if case["valid"] else Configuration()
        assert cluster.configuration == expected, case["name"]


def test_valid_packet_clears_reject():
    cluster = Cluster()
    push_link(cluster, WEST, [packet_beat(Configuration(layers=4, ring_depth=2), 0)])
    assert cluster.west_cfg_reject
    push_link(cluster, WEST, [packet_beat(Configuration(row_length=8), 0)])
    assert not cluster.west_cfg_reject
    assert cluster.configuration.row_length == 8


def test_packet_tag_layer_and_row_are_ignored():
    cluster = Cluster()
    wanted = Configuration(row_length=16)
    push_link(cluster, WEST, [packet_beat(wanted, BROADCAST, tag_layer_field=3, tag_row_field=0xFFF)])
    assert cluster.configuration == wanted
    assert cluster.link_errors == [0, 0]
    forwarded = cluster.take_link_output(EAST)
    assert forwarded.tag == make_tag(3, CONFIGURATION, 0xFFF)


def test_hop_rule_table():
    assert hop_decision(0) == (True, None)
    assert hop_decision(BROADCAST) == (True, BROADCAST)
    for hop_count in range(1, 31):
        assert hop_decision(hop_count) == (False, hop_count - 1)


def test_forwarded_packet_holds_west_link():
    cluster = Cluster()
    wanted = Configuration(row_length=8)
    assert cluster.send_link(WEST, packet_beat(wanted, 2))
    cluster.settle()
    assert cluster.configuration == Configuration()
    forwarded = cluster.link_output(EAST)
    assert decode_packet(forwarded.data) == (1, wanted)
    assert not cluster.link_in_ready(WEST)
    assert cluster.link_in_ready(EAST)
    cluster.take_link_output(EAST)
    assert cluster.link_in_ready(WEST)


def test_rejected_packet_is_still_forwarded():
    cluster = Cluster()
    invalid = Configuration(halo_depth=3, ring_depth=2)
    push_link(cluster, WEST, [packet_beat(invalid, BROADCAST)])
    assert cluster.west_cfg_reject
    assert cluster.configuration == Configuration()
    assert decode_packet(cluster.take_link_output(EAST).data) == (BROADCAST, invalid)


def test_east_border_stops_forwarding():
    cluster = Cluster()
    push_link(cluster, WEST, [packet_beat(Configuration(east_border=True), BROADCAST)])
    assert cluster.configuration.east_border
    assert cluster.link_output(EAST) is None

    push_link(cluster, WEST, [packet_beat(Configuration(row_length=4), 9)])
    assert cluster.configuration == Configuration(east_border=True)
    assert cluster.link_output(EAST) is None


def test_packet_waits_until_idle():
    configuration = Configuration(layers=1, halo_depth=2, row_length=4, ring_depth=2,
                                  west_border=True, east_border=True)
    cluster = Cluster(configuration)
    cluster.partitions[3].out_ready = False
    for core in range(CORES):
        for number in range(2):
            send_row(cluster, core, number)
    assert cluster.banks[3].reading

    wanted = Configuration(row_length=8, west_border=True, east_border=True)
    assert cluster.send_link(WEST, packet_beat(wanted, 0))
    cluster.settle()
    assert cluster.configuration == configuration
    assert not cluster.link_in_ready(WEST)

    cluster.partitions[3].out_ready = True
    cluster.settle()
    assert cluster.configuration == wanted
    assert cluster.link_in_ready(WEST)


def test_packet_waits_for_core_reset():
    cluster = Cluster()
    cluster.assert_core_reset(4)
    push_link(cluster, WEST, [packet_beat(Configuration(row_length=8), 0)])
    assert cluster.configuration == Configuration()
    cluster.release_core_reset(4)
    cluster.settle()
    assert cluster.configuration.row_length == 8


def test_only_the_next_beat_gets_in_behind_a_packet():
    cluster = Cluster()
    cluster.assert_core_reset(4)
    behind = link_row(1, 0, 8)
    assert cluster.send_link(WEST, packet_beat(Configuration(row_length=8), 0))
    assert cluster.send_link(WEST, behind[0])
    assert not cluster.link_in_ready(WEST)
    cluster.settle()
    assert not cluster.link_in_ready(WEST)
    cluster.release_core_reset(4)
    cluster.settle()
    assert cluster.configuration.row_length == 8
    push_link(cluster, WEST, behind[1:])
    assert cluster.banks[0].complete_rows(0, WEST) == 1

    # a fab step between the packet and the next beat closes the link
    cluster.assert_core_reset(4)
    assert cluster.send_link(WEST, packet_beat(Configuration(), 0))
    cluster.step()
    assert not cluster.link_in_ready(WEST)


def test_packet_is_held_behind_a_partial_link_row():
    cluster = Cluster(Configuration(row_length=4))
    push_link(cluster, WEST, link_row(1, 0, 4)[:2])
    assert cluster.send_link(WEST, packet_beat(Configuration(row_length=8), 0))
    cluster.settle()
    assert cluster.configuration.row_length == 4
    assert not cluster.link_in_ready(WEST)


def test_new_configuration_rewinds_rings_and_layers():
    configuration = Configuration(layers=2, halo_depth=1, row_length=4, ring_depth=2,
                                  west_border=True, east_border=True)
    cluster = Cluster(configuration)
    for core in range(CORES):
        send_row(cluster, core, 0)
    assert all(bank.next_layer == 1 for bank in cluster.banks)
    push_link(cluster, WEST, [packet_beat(configuration, 0)])
    assert all(bank.next_layer == 0 for bank in cluster.banks)
    assert all(ring.write_slot == 0 for bank in cluster.banks for ring in bank.rings.values())
    assert [from_gray(cluster.credit(core)) for core in range(CORES)] == [1] * CORES


# core ports

def test_core_tag_checks():
    cluster = Cluster(Configuration(row_length=4))
    core = 3
    results = [
        cluster.send_beat(core, 1, make_tag(0, CONFIGURATION, 9)),
        cluster.send_beat(core, 2, make_tag(2, HALO, 9)),
        cluster.send_beat(core, 3, make_tag(0, RESERVED, 9)),
        cluster.send_beat(core, 4, make_tag(0, HALO, 9)),
        cluster.send_beat(core, 5, make_tag(0, HALO, 8)),
        cluster.send_beat(core, 6, make_tag(1, HALO, 9)),
        cluster.send_beat(core, 7, make_tag(0, ROW_START, 9)),
        cluster.send_beat(core, 8, make_tag(0, HALO, 9)),
        cluster.send_beat(core, 9, make_tag(0, HALO, 9)),
        cluster.send_beat(core, 10, make_tag(0, HALO, 9)),
        cluster.send_beat(core, 11, make_tag(1, HALO, 2)),
    ]
    assert results == ["dropped"] * 3 + ["accepted"] + ["dropped"] * 3 + ["accepted"] * 4
    assert cluster.partitions[core].errors == 6
    cluster.settle()
    assert cluster.banks[2].complete_rows(0, EAST) == 1
    assert cluster.banks[4].complete_rows(0, WEST) == 1
    assert cluster.banks[4].memory[0:4] == [4, 8, 9, 10]
    assert cluster.banks[4].partial[WEST].layer == 1


def test_rows_reach_both_neighbors_and_links():
    cluster = Cluster()
    length = cluster.configuration.row_length
    pending = deque(halo_row(0, 5, 1, length))
    west_beats = []
    for _ in range(200):
        if pending and cluster.send_beat(0, pending[0].data, pending[0].tag) == "accepted":
            pending.popleft()
        cluster.step()
        beat = cluster.take_link_output(WEST)
        if beat is not None:
            west_beats.append(beat)
    assert [tag_kind(beat.tag) for beat in west_beats] == [ROW_START] + [HALO] * (length - 1)
    assert all((tag_layer(beat.tag), tag_row(beat.tag)) == (1, 5) for beat in west_beats)
    assert [beat.data for beat in west_beats] == [beat.data for beat in halo_row(0, 5, 1, length)]
    assert cluster.banks[1].complete_rows(1, WEST) == 1

    send_row(cluster, 4, 0)
    assert cluster.banks[3].complete_rows(0, EAST) == 1
    assert cluster.banks[5].complete_rows(0, WEST) == 1


def test_in_ready_falls_only_when_ingress_is_full():
    cluster = Cluster(Configuration(row_length=8))
    beats = halo_row(2, 0, 0, 8) + halo_row(2, 1, 0, 8) + halo_row(2, 2, 0, 8)
    accepted = 0
    for beat in beats:
        if cluster.send_beat(2, beat.data, beat.tag) != "accepted":
            break
        accepted += 1
        cluster.settle()
    assert accepted == 16 + FIFO_DEPTH
    assert not cluster.in_ready(2)


# ring banks

def test_ring_layout():
    configuration = Configuration(layers=2, halo_depth=1, row_length=4, ring_depth=3,
                                  west_border=True, east_border=True)
    cluster = Cluster(configuration)
    for number in range(3):
        send_row(cluster, 2, number, layer=1)
        send_row(cluster, 4, 10 + number, layer=0)
    bank = cluster.banks[3]
    for slot, number in enumerate(range(3)):
        base = (2 * 1 + WEST) * 3 * 4 + slot * 4
        assert bank.memory[base:base + 4] == [row_data(2, number, beat) for beat in range(4)]
    for slot, number in enumerate(range(10, 13)):
        base = (2 * 0 + EAST) * 3 * 4 + slot * 4
        assert bank.memory[base:base + 4] == [row_data(4, number, beat) for beat in range(4)]
    assert max(index for index, word in enumerate(bank.memory) if word) < 2 * 2 * 3 * 4


def test_write_slots_wrap_and_rows_return_oldest_first():
    configuration = Configuration(layers=1, halo_depth=1, row_length=4, ring_depth=3,
                                  west_border=True, east_border=True)
    cluster = Cluster(configuration)
    for number in range(5):
        for core in range(CORES):
            send_row(cluster, core, 10 * core + number)
    rows = split_rows(cluster.partitions[3].received, 4)
    assert [row_number(row) for row in rows] == [20, 40, 21, 41, 22, 42, 23, 43, 24, 44]
    assert cluster.banks[3].ring(0, WEST).write_slot == 5 % 3


def test_overrun_waits_and_no_unread_row_is_overwritten():
    cluster = Cluster(Configuration(west_border=True, east_border=True))
    length = cluster.configuration.row_length
    send_row(cluster, 2, 0)
    send_row(cluster, 2, 1)
    snapshot = list(cluster.banks[3].memory)

    third = halo_row(2, 2, 0, length)
    accepted = 0
    for beat in third:
        if cluster.send_beat(2, beat.data, beat.tag) != "accepted":
            break
        accepted += 1
        cluster.settle()
    assert accepted == FIFO_DEPTH
    assert cluster.banks[3].memory == snapshot
    assert cluster.banks[3].partial[WEST] is None

    send_row(cluster, 4, 0)
    send_row(cluster, 4, 1)
    rows = split_rows(cluster.partitions[3].received, length)
    assert len(rows) == 4
    assert [row_number(row) for row in rows[:2]] == [0, 1]
    assert all(is_whole_row(row, 2) for row in rows[:2])
    assert not cluster.in_ready(2)

    send_row(cluster, 0, 0)
    send_row(cluster, 0, 1)
    send_beats(cluster, 2, third[accepted:])
    cluster.settle()
    assert cluster.banks[3].complete_rows(0, WEST) == 1
    assert cluster.banks[1].complete_rows(0, EAST) == 1


# tracker

def test_grant_needs_halo_depth_on_both_sides():
    cluster = Cluster()
    length = cluster.configuration.row_length
    send_row(cluster, 2, 0)
    send_row(cluster, 2, 1)
    send_row(cluster, 4, 7)
    assert cluster.credit(3) == 0
    assert cluster.banks[3].complete_rows(0, WEST) == 2

    send_row(cluster, 4, 8)
    assert cluster.credit(3) == gray(1)
    rows = split_rows(cluster.partitions[3].received, length)
    assert [row_number(row) for row in rows] == [0, 1, 7, 8]
    assert all(is_whole_row(row, source) for row, source in zip(rows, (2, 2, 4, 4)))
    expected_rows = [0 << 11 | 0, 0 << 11 | 1, 1 << 11 | 0, 1 << 11 | 1]
    for row, row_field in zip(rows, expected_rows):
        assert all(beat.tag == make_tag(0, HALO, row_field) for beat in row)
    assert cluster.credit(1) == 0 and cluster.credit(5) == 0
    assert check_grants_follow_rows(cluster.events, cluster.configuration) == 1


def test_grants_follow_layer_order():
    cluster = Cluster()
    length = cluster.configuration.row_length
    for number in range(2):
        send_row(cluster, 2, number, layer=1)
        send_row(cluster, 4, 10 + number, layer=1)
    assert cluster.credit(3) == 0

    for number in range(2, 4):
        send_row(cluster, 2, number, layer=0)
        send_row(cluster, 4, 10 + number, layer=0)
    assert cluster.credit(3) == gray(2)
    rows = split_rows(cluster.partitions[3].received, length)
    assert [tag_layer(row[0].tag) for row in rows] == [0] * 4 + [1] * 4
    assert [row_number(row) for row in rows] == [2, 3, 12, 13, 0, 1, 10, 11]
    assert cluster.banks[3].next_layer == 0


def test_grant_waits_for_previous_set():
    cluster = Cluster()
    cluster.partitions[3].out_ready = False
    for layer in (0, 1):
        for number in range(2):
            send_row(cluster, 2, 2 * layer + number, layer=layer)
            send_row(cluster, 4, 10 + 2 * layer + number, layer=layer)
    assert cluster.banks[3].complete_rows(1, WEST) == 2
    assert cluster.credit(3) == gray(1)
    assert len(cluster.partitions[3].egress) == FIFO_DEPTH

    assert cluster.banks[3].complete_rows(1, EAST) == 2
    assert cluster.banks[3].reading

    cluster.partitions[3].out_ready = True
    cluster.settle()
    assert cluster.credit(3) == gray(2)
    rows = split_rows(cluster.partitions[3].received, 32)
    assert [tag_layer(row[0].tag) for row in rows] == [0] * 4 + [1] * 4
    assert [row_number(row) for row in rows] == [0, 1, 10, 11, 2, 3, 12, 13]


def test_grant_count_wraps_in_gray():
    configuration = Configuration(layers=1, halo_depth=1, row_length=2, ring_depth=1,
                                  west_border=True, east_border=True)
    cluster = Cluster(configuration)
    credits = [cluster.credit(0)]
    for number in range(20):
        send_round(cluster, number)
        credits.append(cluster.credit(0))
    assert credits == [gray(count % 16) for count in range(21)]
    assert all(bin(a ^ b).count("1") == 1 for a, b in zip(credits, credits[1:]))
    assert [from_gray(code) for code in credits[:16]] == list(range(16))


def test_border_sides_return_zero_rows():
    configuration = Configuration(west_border=True, east_border=True)
    cluster = Cluster(configuration)
    length = configuration.row_length
    send_row(cluster, 1, 0)
    send_row(cluster, 1, 1)
    rows = split_rows(cluster.partitions[0].received, length)
    assert len(rows) == 4
    assert all(beat.data == 0 for row in rows[:2] for beat in row)
    assert [row[0].tag for row in rows] == [make_tag(0, HALO, side << 11 | index)
                                           for side in (0, 1) for index in (0, 1)]
    assert [row_number(row) for row in rows[2:]] == [0, 1]
    assert cluster.credit(0) == gray(1)

    send_row(cluster, 6, 3)
    send_row(cluster, 6, 4)
    rows = split_rows(cluster.partitions[7].received, length)
    assert [row_number(row) for row in rows[:2]] == [3, 4]
    assert all(beat.data == 0 for row in rows[2:] for beat in row)
    assert [row[0].tag for row in rows[2:]] == [make_tag(0, HALO, 1 << 11 | index) for index in (0, 1)]

    send_row(cluster, 0, 0)
    send_row(cluster, 7, 0)
    assert cluster.link_output(WEST) is None and cluster.link_output(EAST) is None
    assert check_grants_follow_rows(cluster.events, configuration, {(0, WEST), (7, EAST)}) == 2


# cluster links

def link_case_ids():
    return [case["name"] for case in json.loads((CASES / "link_checks.json").read_text())["cases"]]


@pytest.mark.parametrize("name", link_case_ids())
def test_link_checks(name):
    document = json.loads((CASES / "link_checks.json").read_text())
    case = next(case for case in document["cases"] if case["name"] == name)
    cluster = Cluster(Configuration(**document["configuration"]))
    side = WEST if case["side"] == "west" else EAST
    beats = [Beat(1000 + index, make_tag(*fields)) for index, fields in enumerate(case["beats"])]
    push_link(cluster, side, beats)
    bank, bank_side = (cluster.banks[0], WEST) if side == WEST else (cluster.banks[7], EAST)
    rows = sum(bank.complete_rows(layer, bank_side) for layer in range(cluster.configuration.layers))
    assert cluster.link_errors[side] == case["errors"]
    assert cluster.link_errors[1 - side] == 0
    assert rows == case["rows"]
    assert bank.partial[bank_side] is None


def test_link_rows_are_returned_with_their_data():
    configuration = Configuration(row_length=4, east_border=True)
    cluster = Cluster(configuration)
    push_link(cluster, WEST, link_row(1, 0, 4, source=50) + link_row(2, 0, 4, source=50))
    send_row(cluster, 1, 0)
    send_row(cluster, 1, 1)
    rows = split_rows(cluster.partitions[0].received, 4)
    assert [row_number(row) for row in rows] == [1, 2, 0, 1]
    assert is_whole_row(rows[0], 50) and is_whole_row(rows[1], 50)


def test_link_input_waits_for_a_free_slot():
    cluster = Cluster(Configuration(row_length=4))
    for number in range(4):
        for beat in link_row(number, 0, 4):
            cluster.send_link(EAST, beat)
            cluster.settle()
    assert cluster.banks[7].complete_rows(0, EAST) == 2
    assert not cluster.link_in_ready(EAST)
    assert cluster.link_errors[EAST] == 0


def test_link_discards_until_row_start_after_fab_reset():
    cluster = Cluster(Configuration(row_length=4))
    beats = link_row(1, 0, 4)
    push_link(cluster, WEST, beats[:2])
    cluster.assert_fab_reset()
    assert not cluster.link_in_ready(WEST) and not cluster.link_in_ready(EAST)
    cluster.release_fab_reset()
    assert cluster.configuration == Configuration()

    push_link(cluster, WEST, beats[2:])
    assert cluster.link_errors[WEST] == 2
    assert cluster.banks[0].partial[WEST] is None
    push_link(cluster, WEST, link_row(2, 0, 32))
    assert cluster.banks[0].complete_rows(0, WEST) == 1
    assert cluster.link_errors[WEST] == 2


def test_halo_beats_at_a_border_link_are_dropped():
    cluster = Cluster(Configuration(row_length=4, west_border=True))
    push_link(cluster, WEST, link_row(1, 0, 4))
    assert cluster.link_errors[WEST] == 4
    assert cluster.banks[0].partial[WEST] is None


# resets

def rows_counted(events, bank, side, layer=None):
    return sum(1 for event in events if event[0] == "row" and event[1] == bank
               and event[3] == side and layer in (None, event[2]))


def drain_link(cluster, side, limit=2000):
    beats = []
    for _ in range(limit):
        moved = cluster.step()
        beat = cluster.take_link_output(side)
        if beat is not None:
            beats.append(beat)
        elif not moved:
            return beats
    raise AssertionError("link output did not drain")


def send_when_granted(cluster, rows, limit=4 * CORES):
    """Send each core's row once its credit shows the grants it needs. Return the cores left waiting."""
    waiting = dict(rows)
    for _ in range(limit):
        ready = [core for core, (grants, _, _) in waiting.items()
                 if from_gray(cluster.credit(core)) >= grants]
        if not ready:
            break
        for core in ready:
            _, number, layer = waiting.pop(core)
            send_row(cluster, core, number, layer)
    return sorted(waiting)


def test_core_reset_keeps_a_completed_row_still_in_the_fifo():
    configuration = Configuration(layers=2, halo_depth=1, row_length=2, ring_depth=2,
                                  west_border=True, east_border=True)
    cluster = Cluster(configuration)
    layer_zero = halo_row(1, 0, 0, 2)
    layer_one = halo_row(1, 1, 1, 2)
    send_beats(cluster, 1, layer_zero[:1])
    cluster.settle()
    assert cluster.banks[0].partial[EAST].beats == 1
    assert cluster.banks[2].partial[WEST].beats == 1
    send_row(cluster, 0, 0)
    send_row(cluster, 2, 0)
    assert cluster.credit(1) == gray(1)

    # no fab step until the reset, so the row's last beat is still in the FIFO
    send_beats(cluster, 1, layer_zero[1:] + layer_one[:1])
    assert len(cluster.partitions[1].ingress) == 2
    cluster.assert_core_reset(1)
    assert [entry.data for entry in cluster.partitions[1].ingress] == [layer_zero[1].data]
    assert not cluster.in_ready(1)

    cluster.settle()
    assert not cluster.partitions[1].ingress
    for bank, side in ((0, EAST), (2, WEST)):
        assert rows_counted(cluster.events, bank, side, layer=0) == 1
        assert cluster.banks[bank].partial[side] is None
    assert cluster.credit(0) == gray(1)
    cluster.release_core_reset(1)
    assert cluster.in_ready(1)
    assert cluster.credit(1) == gray(1)

    send_row(cluster, 1, 1, layer=1)
    left = send_when_granted(cluster, {core: (0, 0, 0) for core in range(3, CORES)})
    assert left == []
    others = [core for core in range(CORES) if core != 1]
    left = send_when_granted(cluster, {core: (1, 1, 1) for core in others})
    assert left == [], f"cores {left} never got the layer 0 grant"

    assert [from_gray(cluster.credit(core)) for core in range(CORES)] == [2] * CORES
    assert check_grants_follow_rows(cluster.events, configuration, {(0, WEST), (7, EAST)}) == 2 * CORES
    for bank in range(CORES):
        rows = split_rows(cluster.partitions[bank].received, 2)
        assert [tag_layer(row[0].tag) for row in rows] == [0, 0, 1, 1]
        for index, row in enumerate(rows):
            source = bank - 1 if index % 2 == 0 else bank + 1
            if source < 0 or source >= CORES:
                assert all(beat.data == 0 for beat in row)
            else:
                assert is_whole_row(row, source) and row_number(row) == index // 2
    assert cluster.is_idle()


def test_core_reset_drains_a_completed_row_that_waits_for_ring_space():
    configuration = Configuration(layers=1, halo_depth=2, row_length=4, ring_depth=2,
                                  west_border=True, east_border=True)
    cluster = Cluster(configuration)
    send_row(cluster, 3, 1)
    send_row(cluster, 3, 2)
    send_row(cluster, 1, 0)
    send_row(cluster, 1, 1)
    assert cluster.credit(2) == gray(1)

    send_beats(cluster, 3, halo_row(3, 3, 0, 4))
    cluster.settle()
    send_beats(cluster, 3, halo_row(3, 4, 0, 4)[:2])
    cluster.settle()
    assert cluster.banks[2].complete_rows(0, EAST) == 1
    assert cluster.banks[2].partial[EAST].beats == 2
    assert cluster.banks[4].complete_rows(0, WEST) == 2
    assert len(cluster.partitions[3].ingress) == FIFO_DEPTH

    cluster.assert_core_reset(3)
    assert not cluster.in_ready(3)
    assert cluster.credit(3) == 0
    assert cluster.send_beat(3, 0, make_tag(0, HALO, 0)) == "not_ready"
    assert len(cluster.partitions[3].ingress) == 4

    # bank 4 is full, so row 3 waits and bank 2 keeps the open row's beats until it has left
    cluster.settle()
    cluster.release_core_reset(3)
    cluster.settle()
    assert not cluster.in_ready(3)
    assert len(cluster.partitions[3].ingress) == 4
    assert cluster.banks[2].partial[EAST].beats == 2
    assert cluster.banks[2].complete_rows(0, EAST) == 1

    send_row(cluster, 7, 0)
    send_row(cluster, 7, 1)
    send_row(cluster, 5, 0)
    send_row(cluster, 5, 1)
    assert not cluster.partitions[3].ingress
    assert cluster.banks[4].complete_rows(0, WEST) == 1
    assert cluster.banks[2].partial[EAST] is None
    assert cluster.in_ready(3)

    send_row(cluster, 3, 4)
    send_row(cluster, 1, 2)
    send_row(cluster, 1, 3)
    send_row(cluster, 5, 2)
    send_row(cluster, 5, 3)
    bank_two = split_rows(cluster.partitions[2].received, 4)
    bank_four = split_rows(cluster.partitions[4].received, 4)
    assert [row_number(row) for row in bank_two] == [0, 1, 1, 2, 2, 3, 3, 4]
    assert [row_number(row) for row in bank_four] == [1, 2, 0, 1, 3, 4, 2, 3]
    assert all(is_whole_row(row, source) for row, source in zip(bank_two, [1, 1, 3, 3] * 2))
    assert all(is_whole_row(row, source) for row, source in zip(bank_four, [3, 3, 5, 5] * 2))
    for bank, side in ((2, EAST), (4, WEST)):
        assert rows_counted(cluster.events, bank, side) == 4
    assert check_grants_follow_rows(cluster.events, configuration, {(0, WEST), (7, EAST)}) > 0


def test_dropped_open_row_is_never_counted_and_resent_row_counts_once():
    configuration = Configuration(layers=1, halo_depth=1, row_length=4, ring_depth=1,
                                  west_border=True, east_border=True)
    cluster = Cluster(configuration)
    send_row(cluster, 3, 0)
    send_row(cluster, 1, 0)
    assert cluster.credit(2) == gray(1)
    assert cluster.banks[4].complete_rows(0, WEST) == 1

    cut = halo_row(3, 1, 0, 4)
    send_beats(cluster, 3, cut[:3])
    cluster.settle()
    assert cluster.banks[2].partial[EAST].beats == 3
    assert len(cluster.partitions[3].ingress) == 3

    cluster.assert_core_reset(3)
    assert not cluster.partitions[3].ingress
    cluster.release_core_reset(3)
    assert not cluster.in_ready(3)
    cluster.settle()
    assert cluster.in_ready(3)
    assert cluster.banks[2].partial[EAST] is None
    assert cluster.banks[2].complete_rows(0, EAST) == 0
    assert cluster.banks[4].partial[WEST] is None

    resent = [Beat(beat.data ^ 0x80, beat.tag) for beat in cut]
    send_beats(cluster, 3, resent)
    cluster.settle()
    send_row(cluster, 5, 0)
    send_row(cluster, 1, 1)
    send_row(cluster, 5, 1)
    for bank, side in ((2, EAST), (4, WEST)):
        assert rows_counted(cluster.events, bank, side) == 2
        rows = split_rows(cluster.partitions[bank].received, 4)
        assert len(rows) == 4
        own = rows[1] if side == EAST else rows[0]
        assert [beat.data for beat in rows[2 + int(side == EAST)]] == [beat.data for beat in resent]
        assert is_whole_row(own, 3) and row_number(own) == 0
    assert cluster.partitions[3].errors == 0
    assert check_grants_follow_rows(cluster.events, configuration, {(0, WEST), (7, EAST)}) == 6


def test_first_beat_after_core_reset_starts_a_row():
    cluster = Cluster(Configuration(row_length=4))
    send_beats(cluster, 3, halo_row(3, 1, 0, 4)[:3])
    cluster.settle()
    assert cluster.banks[2].partial[EAST].beats == 3
    assert cluster.banks[4].partial[WEST].beats == 3
    cluster.assert_core_reset(3)
    cluster.release_core_reset(3)
    assert not cluster.in_ready(3)
    cluster.settle()
    assert cluster.banks[2].partial[EAST] is None
    assert cluster.banks[4].partial[WEST] is None
    assert cluster.send_beat(3, 77, make_tag(1, HALO, 9)) == "accepted"
    assert cluster.partitions[3].row_beats == 1
    send_beats(cluster, 3, [Beat(78 + index, make_tag(1, HALO, 9)) for index in range(3)])
    cluster.settle()
    for bank, side in ((2, EAST), (4, WEST)):
        assert cluster.banks[bank].complete_rows(1, side) == 1
        assert cluster.banks[bank].complete_rows(0, side) == 0
        start = cluster.configuration.ring_base(1, side)
        assert cluster.banks[bank].memory[start:start + 4] == [77, 78, 79, 80]
    assert cluster.partitions[3].errors == 0


def test_core_reset_discards_set_in_flight_and_keeps_grant_count():
    cluster = Cluster(Configuration(west_border=True, east_border=True))
    others = [core for core in range(CORES) if core != 3]
    cluster.partitions[3].out_ready = False
    send_round(cluster, 0)
    send_round(cluster, 1)
    assert len(cluster.partitions[3].egress) == FIFO_DEPTH

    cluster.assert_core_reset(3)
    assert cluster.take_beat(3) is None
    cluster.settle()
    assert cluster.banks[3].is_empty()

    send_round(cluster, 2, layer=1, cores=others)
    send_round(cluster, 3, layer=1, cores=others)
    assert cluster.partitions[3].grant_count == 2
    assert cluster.banks[3].is_empty()
    assert cluster.credit(3) == 0
    cluster.release_core_reset(3)
    assert cluster.credit(3) == gray(2)
    assert cluster.partitions[3].received == []

    cluster.partitions[3].out_ready = True
    send_row(cluster, 3, 2, layer=1)
    send_row(cluster, 3, 3, layer=1)
    send_round(cluster, 4, layer=0)
    send_round(cluster, 5, layer=0)
    send_round(cluster, 6, layer=1)
    send_round(cluster, 7, layer=1)
    rows = split_rows(cluster.partitions[3].received, 32)
    assert [row_number(row) for row in rows] == [4, 5, 4, 5, 6, 7, 6, 7]
    assert cluster.credit(3) == gray(4)
    assert cluster.credit(2) == gray(4) and cluster.credit(4) == gray(4)


def test_fab_flush_ends_at_the_twelfth_to_fourteenth_core_edge():
    edges = {fab_flush_ready_edge(0.0137 * step, core_phase_ns=phase)
             for step in range(2000) for phase in (0.0, 0.1, 0.3, 0.5, 0.7, 0.85)}
    assert edges == {12, 13, 14}


def test_fab_reset_mid_traffic():
    cluster = Cluster()
    push_link(cluster, WEST, [packet_beat(Configuration(row_length=8), 0)])
    push_link(cluster, WEST, [packet_beat(Configuration(layers=4, ring_depth=4), 0)])
    assert cluster.west_cfg_reject
    for core in (0, 1, 3, 5, 6, 7):
        send_beats(cluster, core, halo_row(core, 0, 0, 8)[:5])
    send_row(cluster, 2, 0)
    send_row(cluster, 2, 1)
    send_row(cluster, 4, 0)
    assert cluster.banks[3].complete_rows(0, WEST) == 2

    cluster.assert_fab_reset()
    assert all(not cluster.in_ready(core) and cluster.credit(core) == 0 for core in range(CORES))
    assert cluster.link_output(WEST) is None and cluster.link_output(EAST) is None
    assert not cluster.link_in_ready(WEST)
    cluster.release_fab_reset()

    assert cluster.configuration == Configuration()
    assert not cluster.west_cfg_reject
    assert cluster.is_idle()
    assert all(cluster.in_ready(core) for core in range(CORES))
    send_row(cluster, 2, 0)
    send_row(cluster, 2, 1)
    send_row(cluster, 4, 0)
    send_row(cluster, 4, 1)
    assert cluster.credit(3) == gray(1)
    rows = split_rows(cluster.partitions[3].received, 32)
    assert [row_number(row) for row in rows] == [0, 1, 0, 1]


def test_end_core_reset_leaves_partial_row_at_neighbor():
    chain = Chain(2, Configuration(row_length=4))
    west, east = chain.clusters
    send_beats(west, 7, halo_row(7, 1, 0, 4)[:3])
    for _ in range(20):
        chain.step()
    assert east.banks[0].partial[WEST].beats == 3

    west.assert_core_reset(7)
    assert west.link_output(EAST) is None
    west.release_core_reset(7)
    chain.settle()
    assert east.banks[0].partial[WEST].beats == 3
    assert east.link_errors[WEST] == 0

    send_beats(west, 7, halo_row(7, 2, 0, 4))
    chain.settle()
    assert east.link_errors[WEST] == 1
    assert east.banks[0].complete_rows(0, WEST) == 1
    assert east.banks[0].partial[WEST] is None


@pytest.mark.parametrize("core, side", [(0, WEST), (CORES - 1, EAST)])
def test_end_core_reset_sends_completed_row_on_the_link(core, side):
    cluster = Cluster(Configuration(row_length=4))
    bank, bank_side = (1, WEST) if side == WEST else (CORES - 2, EAST)
    complete = halo_row(core, 5, 0, 4)
    open_row = halo_row(core, 6, 0, 4)
    send_beats(cluster, core, complete + open_row[:2])
    assert len(cluster.partitions[core].ingress) == 6
    cluster.assert_core_reset(core)
    assert len(cluster.partitions[core].ingress) == 4

    sent = drain_link(cluster, side)
    assert [beat.data for beat in sent] == [beat.data for beat in complete]
    assert [beat.tag for beat in sent] == [make_tag(0, ROW_START, 5)] + [make_tag(0, HALO, 5)] * 3
    assert cluster.banks[bank].complete_rows(0, bank_side) == 1
    assert cluster.banks[bank].partial[bank_side] is None
    cluster.release_core_reset(core)
    assert cluster.in_ready(core)

    # an open row's first beat offered on the link is withdrawn
    send_beats(cluster, core, open_row[:2])
    cluster.step()
    held = cluster.link_output(side)
    assert held == Beat(open_row[0].data, make_tag(0, ROW_START, 6))
    assert cluster.banks[bank].partial[bank_side].beats == 1
    cluster.assert_core_reset(core)
    assert cluster.link_output(side) is None
    assert drain_link(cluster, side) == []
    assert cluster.banks[bank].partial[bank_side] is None
    cluster.release_core_reset(core)

    send_beats(cluster, core, open_row)
    sent = drain_link(cluster, side)
    assert [beat.data for beat in sent] == [beat.data for beat in open_row]
    assert tag_kind(sent[0].tag) == ROW_START
    assert cluster.banks[bank].complete_rows(0, bank_side) == 2
    assert cluster.link_errors == [0, 0]


def test_core_reset_keeps_a_forwarded_packet_on_east_out():
    cluster = Cluster()
    assert cluster.send_link(WEST, packet_beat(Configuration(row_length=8), 1))
    cluster.settle()
    forwarded = cluster.link_output(EAST)
    assert tag_kind(forwarded.tag) == CONFIGURATION
    cluster.assert_core_reset(CORES - 1)
    assert cluster.link_output(EAST) == forwarded
    cluster.release_core_reset(CORES - 1)
    cluster.settle()
    assert cluster.in_ready(CORES - 1)
    assert cluster.take_link_output(EAST) == forwarded


def audit_rows(events, counted, completed):
    """Check each row count against the rows its source completed. Return the rewinds seen."""
    rewinds = 0
    for event in events:
        if event[0] == "row":
            _, bank, _, side = event
            source = bank - 1 if side == WEST else bank + 1
            counted[(bank, side)] += 1
            assert counted[(bank, side)] <= completed[source], event
        elif event[0] == "rewind":
            source = event[1]
            rewinds += 1
            for bank, side in ((source - 1, EAST), (source + 1, WEST)):
                if 0 <= bank < CORES:
                    assert counted[(bank, side)] == completed[source], event
    return rewinds


def test_random_core_resets_keep_completed_rows_and_never_count_open_rows():
    configuration = Configuration(layers=1, halo_depth=1, row_length=6, ring_depth=2,
                                  west_border=True, east_border=True)
    rows_per_core = 24
    set_beats = 2 * 6
    for seed in (11, 12, 13):
        generator = random.Random(seed)
        cluster = Cluster(configuration)
        queues = [deque() for _ in range(CORES)]
        numbers = [0] * CORES
        completed = [0] * CORES
        counted = defaultdict(int)
        reset_marks = [[] for _ in range(CORES)]
        rewinds = 0
        drains = 0
        seen = 0
        for _ in range(6000):
            if numbers == [rows_per_core] * CORES and not any(queues):
                break
            for core in range(CORES):
                if not queues[core] and numbers[core] < rows_per_core:
                    queues[core].extend(halo_row(core, numbers[core], 0, 6))
                    numbers[core] += 1
                if queues[core] and generator.random() < 0.7:
                    beat = queues[core][0]
                    if cluster.send_beat(core, beat.data, beat.tag) == "accepted":
                        queues[core].popleft()
                        completed[core] += not queues[core]

            core = generator.randrange(CORES)
            partition = cluster.partitions[core]
            if not partition.in_reset and generator.random() < 0.04:
                reset_marks[core].append(len(partition.received))
                cluster.assert_core_reset(core)
                drains += bool(partition.ingress)
                if queues[core]:
                    queues[core] = deque(halo_row(core, numbers[core] - 1, 0, 6))
            elif partition.in_reset and generator.random() < 0.3:
                cluster.release_core_reset(core)

            # the fab side skips steps so that completed rows are often still queued at a reset
            if generator.random() < 0.5:
                cluster.step(generator)
            check_no_ring_overfilled(cluster)
            rewinds += audit_rows(cluster.events[seen:], counted, completed)
            seen = len(cluster.events)
        else:
            raise AssertionError(f"cores did not finish their rows (seed {seed})")

        for core in range(CORES):
            cluster.release_core_reset(core)
        cluster.settle(generator)
        rewinds += audit_rows(cluster.events[seen:], counted, completed)
        assert completed == [rows_per_core] * CORES
        assert rewinds > 5 and drains > 5, (seed, rewinds, drains)
        sides = [(bank, side) for bank in range(CORES) for side in (WEST, EAST)
                 if (bank, side) not in ((0, WEST), (CORES - 1, EAST))]
        assert all(counted[key] == rows_per_core for key in sides), seed
        grants = check_grants_follow_rows(cluster.events, configuration, {(0, WEST), (7, EAST)})
        assert grants == CORES * rows_per_core
        assert cluster.is_idle()

        for bank in range(CORES):
            received = cluster.partitions[bank].received
            bounds = [0] + reset_marks[bank] + [len(received)]
            rows = []
            for start, end in zip(bounds, bounds[1:]):
                whole = start + (end - start) // set_beats * set_beats
                rows += split_rows(received[start:whole], 6)
            for side, source in ((WEST, bank - 1), (EAST, bank + 1)):
                own = rows[side::2]
                if source < 0 or source >= CORES:
                    assert all(beat.data == 0 for row in own for beat in row)
                    continue
                assert all(is_whole_row(row, source) for row in own), (seed, bank, side)
                numbers_seen = [row_number(row) for row in own]
                assert numbers_seen == sorted(set(numbers_seen)), (seed, bank, side)


# random workloads

class CoreModel:
    def __init__(self, source, configuration, batches, generator):
        self.source = source
        self.configuration = configuration
        self.generator = generator
        self.plan = deque((batch, layer) for batch in range(batches)
                          for layer in range(configuration.layers))
        self.pending = deque()
        self.sent = defaultdict(list)
        self.number = 0
        self.grants = 0
        self.last_credit = 0

    def drive(self, cluster, core):
        credit = cluster.credit(core)
        self.grants += (from_gray(credit) - from_gray(self.last_credit)) % 16
        self.last_credit = credit

        if not self.pending and self.plan:
            batch, layer = self.plan[0]
            if self.grants >= batch * self.configuration.layers + layer:
                self.plan.popleft()
                for _ in range(self.configuration.halo_depth):
                    self.pending.extend(halo_row(self.source, self.number, layer,
                                                 self.configuration.row_length))
                    self.sent[layer].append(self.number)
                    self.number += 1

        if self.pending and self.generator.random() < 0.8:
            beat = self.pending[0]
            status = cluster.send_beat(core, beat.data, beat.tag)
            assert status != "dropped"
            if status == "accepted":
                self.pending.popleft()
        cluster.partitions[core].out_ready = self.generator.random() < 0.7


def check_received_sets(received, cores, source, configuration, total):
    depth = configuration.halo_depth
    length = configuration.row_length
    rows = split_rows(received, length)
    assert len(rows) == total * 2 * depth
    for set_index in range(total):
        layer = set_index % configuration.layers
        batch = set_index // configuration.layers
        for side, neighbor in ((WEST, source - 1), (EAST, source + 1)):
            for index in range(depth):
                row = rows[set_index * 2 * depth + side * depth + index]
                assert all(beat.tag == make_tag(layer, HALO, side << 11 | index) for beat in row)
                if neighbor < 0 or neighbor >= len(cores):
                    assert all(beat.data == 0 for beat in row)
                    continue
                number = cores[neighbor].sent[layer][batch * depth + index]
                assert [beat.data for beat in row] == [row_data(neighbor, number, beat)
                                                       for beat in range(length)]


def run_workload(clusters, system, configuration, batches, generator, limit=60000):
    cores = [CoreModel(index, configuration, batches, generator)
             for index in range(CORES * len(clusters))]
    total = batches * configuration.layers
    for _ in range(limit):
        for index, core in enumerate(cores):
            core.drive(clusters[index // CORES], index % CORES)
        system.step(generator)
        for cluster in clusters:
            check_no_ring_overfilled(cluster)
        if all(len(cluster.partitions[core].received) == total * 2 * configuration.halo_depth
               * configuration.row_length for cluster in clusters for core in range(CORES)):
            break
    else:
        raise AssertionError("workload did not finish")
    for index in range(len(cores)):
        cluster = clusters[index // CORES]
        check_received_sets(cluster.partitions[index % CORES].received, cores, index,
                            configuration, total)
    return cores


RANDOM_CONFIGURATIONS = [
    (1, Configuration(2, 2, 32, 2)),
    (2, Configuration(3, 1, 8, 2)),
    (3, Configuration(4, 2, 4, 3)),
    (4, Configuration(1, 4, 5, 6)),
]


@pytest.mark.parametrize("seed, base", RANDOM_CONFIGURATIONS)
def test_random_workload_in_one_cluster(seed, base):
    generator = random.Random(seed)
    configuration = Configuration(base.layers, base.halo_depth, base.row_length, base.ring_depth,
                                  west_border=True, east_border=True)
    assert configuration.is_valid()
    cluster = Cluster()
    push_link(cluster, WEST, [packet_beat(configuration, 0)])
    assert cluster.configuration == configuration
    run_workload([cluster], cluster, configuration, batches=2, generator=generator)
    borders = {(0, WEST), (7, EAST)}
    grants = check_grants_follow_rows(cluster.events, configuration, borders)
    assert grants == CORES * 2 * configuration.layers
    assert cluster.is_idle()
    assert cluster.link_errors == [0, 0]


# chains

def configure_chain(chain, configuration):
    last = len(chain.clusters) - 1
    chain.host.append(packet_beat(configuration, BROADCAST))
    chain.host.append(packet_beat(replace(configuration, west_border=True), 0))
    chain.host.append(packet_beat(replace(configuration, east_border=True), last))
    chain.settle()


def test_hop_rule_in_a_chain_of_three():
    chain = Chain(3)
    broadcast = Configuration(layers=1, halo_depth=1, row_length=16, ring_depth=4)
    chain.host.append(packet_beat(broadcast, BROADCAST))
    chain.settle()
    assert all(cluster.configuration == broadcast for cluster in chain.clusters)
    assert [decode_packet(beat.data) for beat in chain.east_sink] == [(BROADCAST, broadcast)]

    for target in range(3):
        wanted = Configuration(row_length=target + 1)
        before = [cluster.configuration for cluster in chain.clusters]
        chain.host.append(packet_beat(wanted, target))
        chain.settle()
        after = [cluster.configuration for cluster in chain.clusters]
        assert after == [wanted if index == target else before[index] for index in range(3)]
    assert len(chain.east_sink) == 1

    chain.host.append(packet_beat(Configuration(row_length=30), 4))
    chain.settle()
    assert [cluster.configuration.row_length for cluster in chain.clusters] == [1, 2, 3]
    assert decode_packet(chain.east_sink[-1].data)[0] == 1


def test_hop_rule_in_a_chain_of_sixteen():
    chain = Chain(16)
    broadcast = Configuration(layers=1, halo_depth=1, row_length=16, ring_depth=4)
    chain.host.append(packet_beat(broadcast, BROADCAST))
    chain.settle()
    assert all(cluster.configuration == broadcast for cluster in chain.clusters)
    assert len(chain.east_sink) == 1

    for target in range(16):
        wanted = Configuration(row_length=target + 1, east_border=target == 15)
        before = [cluster.configuration for cluster in chain.clusters]
        loads = [cluster.configuration_loads for cluster in chain.clusters]
        chain.host.append(packet_beat(wanted, target))
        chain.settle()
        for index, cluster in enumerate(chain.clusters):
            if index == target:
                assert cluster.configuration == wanted
                assert cluster.configuration_loads == loads[index] + 1
            else:
                assert cluster.configuration == before[index], (target, index)
                assert cluster.configuration_loads == loads[index], (target, index)
    assert [cluster.configuration.row_length for cluster in chain.clusters] == list(range(1, 17))
    assert len(chain.east_sink) == 1

    for hop_count in (16, 20, 30):
        chain.host.append(packet_beat(Configuration(row_length=31), hop_count))
        chain.settle()
    assert [cluster.configuration.row_length for cluster in chain.clusters] == list(range(1, 17))
    assert len(chain.east_sink) == 1

    chain.host.append(packet_beat(Configuration(halo_depth=4, ring_depth=2), 7))
    chain.settle()
    assert [cluster.west_cfg_reject for cluster in chain.clusters] == [index == 7 for index in range(16)]
    assert chain.clusters[7].configuration.row_length == 8
    chain.host.append(packet_beat(Configuration(row_length=9), 7))
    chain.settle()
    assert not any(cluster.west_cfg_reject for cluster in chain.clusters)
    assert chain.clusters[7].configuration.row_length == 9


def test_packet_waits_for_a_busy_cluster_in_a_chain():
    chain = Chain(3)
    chain.clusters[1].assert_core_reset(2)
    wanted = Configuration(row_length=12)
    chain.host.append(packet_beat(wanted, BROADCAST))
    chain.settle()
    assert [cluster.configuration == wanted for cluster in chain.clusters] == [True, False, False]
    assert not chain.clusters[1].link_in_ready(WEST)
    chain.clusters[1].release_core_reset(2)
    chain.settle()
    assert all(cluster.configuration == wanted for cluster in chain.clusters)


@pytest.mark.parametrize("seed", [21, 22])
def test_random_workload_across_a_chain_of_three(seed):
    generator = random.Random(seed)
    configuration = Configuration(layers=2, halo_depth=2, row_length=8, ring_depth=3)
    chain = Chain(3)
    configure_chain(chain, configuration)
    assert chain.clusters[0].configuration.west_border
    assert chain.clusters[2].configuration.east_border
    assert not chain.clusters[1].configuration.west_border
    assert not chain.clusters[1].configuration.east_border
    run_workload(chain.clusters, chain, configuration, batches=2, generator=generator)
    for index, cluster in enumerate(chain.clusters):
        borders = {(0, WEST)} if index == 0 else set()
        borders |= {(7, EAST)} if index == 2 else set()
        assert check_grants_follow_rows(cluster.events, configuration, borders) == CORES * 4
        assert cluster.link_errors == [0, 0]
    assert chain.west_sink == []
    assert len(chain.east_sink) == 1


# bank arbiter and cycle model

def test_arbiter_round_robin_without_link():
    arbiter = BankArbiter()
    assert [arbiter.choose({WEST, EAST, READ}) for _ in range(6)] == [WEST, EAST, READ] * 2
    assert [arbiter.choose({EAST, READ}) for _ in range(4)] == [EAST, READ] * 2
    assert arbiter.choose(set()) is None
    assert arbiter.choose({WEST, READ}) == WEST


def test_arbiter_link_two_cycles_in_three():
    for link in (WEST, EAST):
        arbiter = BankArbiter(link_side=link)
        other = EAST if link == WEST else WEST
        choices = [arbiter.choose({WEST, EAST, READ}) for _ in range(12)]
        assert choices[0::3] == [link] * 4 and choices[1::3] == [link] * 4
        assert sorted(choices[2::3]) == sorted([other, READ] * 2)

        # alone on its bank the link is granted at every edge
        arbiter = BankArbiter(link_side=link)
        choices = [arbiter.choose({link}) for _ in range(6)]
        assert choices == [link] * 6
        assert arbiter.choose({link, READ}) == READ


@pytest.mark.parametrize("link_side", [None, WEST, EAST])
def test_bank_cycles_per_row_at_full_load(link_side):
    configuration = Configuration()
    result = full_load_cycles_per_row(configuration, link_side=link_side)
    assert result["cycles_per_row"] == 2 * configuration.row_length
    assert result["busy_cycles"] == result["cycles"]
    assert result["rows_in"] == result["rows_out"]

    length = configuration.row_length
    rows = split_rows([beat.data for beat in result["model"].returned], length)
    numbers = {WEST: [], EAST: []}
    for row in rows:
        side, number = row[0] >> 40, (row[0] >> 8) & 0xFFFF
        assert row == [side << 40 | number << 8 | beat for beat in range(length)]
        numbers[side].append(number)
    assert numbers[WEST] == list(range(len(numbers[WEST])))
    assert numbers[EAST] == list(range(len(numbers[EAST])))


def test_border_rows_take_no_bank_access():
    configuration = Configuration()
    model = BankCycleModel(configuration, west_border=True)
    for number in range(2):
        for beat in range(32):
            model.writers[EAST].append(WriteBeat(0, number << 8 | beat, beat == 0))
    for _ in range(300):
        model.step()
    assert model.accesses.count(EAST) == 64
    assert model.accesses.count(READ) == 64
    assert len(model.returned) == 128
    assert all(beat.data == 0 for beat in model.returned[:64])
    assert [beat.data for beat in model.returned[64:]] == [number << 8 | beat
                                                           for number in range(2) for beat in range(32)]


def link_landings(model):
    return [(beat, edge) for side, beat, edge in model.landed if side == model.link_side]


def test_link_beat_lands_within_four_edges_into_a_closed_bank():
    model = BankCycleModel(link_side=WEST, gate_open=False)
    for _ in range(5):
        model.step()
    assert not model.gate_open
    assert model.offer_link_beat(WriteBeat(0, 1, True))
    for _ in range(6):
        model.step()
    assert [edge - beat.accepted_edge for beat, edge in link_landings(model)] == [3]


def test_link_burst_into_a_closed_bank_lands_within_four_edges():
    configuration = Configuration(layers=1, halo_depth=1, row_length=32, ring_depth=4)
    for link_side in (WEST, EAST):
        model = BankCycleModel(configuration, link_side=link_side, gate_open=False)
        link = row_stream(configuration, link_side)
        offered = 0
        accepted_edges = []
        for _ in range(60):
            if offered < 32 and model.link_ready():
                model.offer_link_beat(next(link))
                offered += 1
                accepted_edges.append(model.edge + 1)
            model.step()
        landings = link_landings(model)
        assert len(landings) == 32
        assert max(edge - beat.accepted_edge for beat, edge in landings) <= 4
        # the gate opening costs two cycles of ready, then one beat per cycle
        assert accepted_edges[-1] - accepted_edges[0] == 31 + 2


def test_link_input_holds_three_beats_behind_a_full_ring():
    configuration = Configuration(layers=1, halo_depth=1, row_length=4, ring_depth=1)
    model = BankCycleModel(configuration, link_side=WEST)
    link = row_stream(configuration, WEST)
    accepted = 0
    ready_history = []
    for _ in range(40):
        ready_history.append(model.link_ready())
        if model.link_ready():
            model.offer_link_beat(next(link))
            accepted += 1
        model.step()
    assert accepted == 4 + 3
    assert ready_history[-20:] == [False] * 20
    assert len(model.writers[WEST]) == 3 and model.capture is None


def test_link_beat_lands_within_four_edges_under_load():
    configuration = Configuration(layers=1, halo_depth=1, row_length=8, ring_depth=8)
    for link_side in (WEST, EAST):
        other = EAST if link_side == WEST else WEST
        model = BankCycleModel(configuration, link_side=link_side)
        streams = {side: row_stream(configuration, side) for side in (WEST, EAST)}
        for cycle in range(800):
            if len(model.writers[other]) < 2:
                model.writers[other].append(next(streams[other]))
            if cycle % 8 == 0:
                assert model.offer_link_beat(next(streams[link_side]))
            model.step()
        delays = [edge - beat.accepted_edge for beat, edge in link_landings(model)]
        assert len(delays) >= 99
        assert max(delays) <= 4
        assert model.accesses.count(other) > 100 and model.accesses.count(READ) > 100


def test_link_burst_lands_within_four_edges_of_reaching_the_head():
    configuration = Configuration()
    model = BankCycleModel(configuration, link_side=WEST)
    link = row_stream(configuration, WEST)
    east = row_stream(configuration, EAST)
    offered = 0
    for _ in range(300):
        if len(model.writers[EAST]) < 2:
            model.writers[EAST].append(next(east))
        if offered < 64 and model.link_ready():
            model.offer_link_beat(next(link))
            offered += 1
        model.step()
    landings = link_landings(model)
    assert len(landings) == 64
    assert max(edge - beat.head_edge for beat, edge in landings) <= 4
    grants = [access == WEST for access in model.accesses]
    assert not any(all(grants[cycle:cycle + 3]) for cycle in range(len(grants) - 2))
