import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from reference import (  # noqa: E402
    OP_COMPARE_SWAP,
    OP_FETCH_ADD,
    OP_SWAP,
    STATUS_BAD_REQUEST,
    STATUS_OK,
    STATUS_REPLAYED,
    Engine,
    ProtocolError,
    Request,
    Response,
    address_fields,
    byte_address,
)

# Two lines on one index of bank 0, and lines on other indexes and banks.
LINE_A = byte_address(0, 0, 0)
LINE_B = byte_address(0, 0, 1)
LINE_C = byte_address(0, 1, 0)
LINE_D = byte_address(0, 1, 1)
OTHER_BANK = byte_address(1, 0, 0)


def add(address, operand=1, rtag=0):
    return Request(OP_FETCH_ADD, rtag, address, operand)


def word(address, index=0):
    return (address >> 3) + index


# REQUEST AND RESPONSE WORDS

def test_request_word_fields():
    request = Request(OP_COMPARE_SWAP, 0xBEEF, 0xABC_DEF0_1238, 0x1111_2222_3333_4444, 0x5555_6666_7777_8888)
    packed = request.pack()
    assert packed & 3 == 2
    assert (packed >> 2) & 0xFFFF == 0xBEEF
    assert (packed >> 18) & ((1 << 44) - 1) == 0xABC_DEF0_1238
    assert (packed >> 62) & ((1 << 64) - 1) == 0x1111_2222_3333_4444
    assert (packed >> 126) & ((1 << 64) - 1) == 0x5555_6666_7777_8888
    assert packed >> 190 == 0
    assert Request.unpack(packed | (1 << 255)) == request


def test_response_word_fields():
    response = Response(0x1122_3344_5566_7788, 0xA5A5, 0x1234, STATUS_REPLAYED)
    expected = 0x1122_3344_5566_7788 | (0xA5A5 << 64) | (0x1234 << 80) | (2 << 96)
    assert response.pack() == expected
    assert Response.unpack(expected) == response
    with pytest.raises(ProtocolError):
        Response.unpack(expected | (1 << 100))


def test_address_fields():
    assert address_fields(byte_address(5, 0x9C, 0x123_4567, 3)) == (5, 0x9C, 0x123_4567, 3)
    assert address_fields(0x1F0) == (7, 1, 0, 2)


# OPCODES

def test_fetch_add_wraps_and_returns_old():
    engine = Engine({word(LINE_A): (1 << 64) - 1})
    response = engine.accept(0, add(LINE_A, 2, rtag=7))
    assert response == Response((1 << 64) - 1, 7, 0, STATUS_OK)
    assert engine.word(LINE_A) == 1


def test_swap_and_compare_swap():
    engine = Engine({word(LINE_A): 40})
    assert engine.accept(0, Request(OP_SWAP, 1, LINE_A, 50)).value == 40
    assert engine.accept(0, Request(OP_COMPARE_SWAP, 2, LINE_A, 60, 49)).value == 50
    assert engine.word(LINE_A) == 50
    assert engine.accept(0, Request(OP_COMPARE_SWAP, 3, LINE_A, 60, 50)).value == 50
    assert engine.word(LINE_A) == 60


# MALFORMED REQUESTS

def test_malformed_requests_are_never_sequenced():
    engine = Engine()
    bad_opcode = Request(3, 0x11, LINE_A, 5)
    misaligned = add(LINE_A + 4, 5, rtag=0x22)
    assert engine.accept(1, bad_opcode.pack()) == Response(0, 0x11, 0, STATUS_BAD_REQUEST)
    assert engine.accept(0, misaligned) == Response(0, 0x22, 0, STATUS_BAD_REQUEST)
    assert engine.word(LINE_A) == 0
    assert engine.log == {}
    assert engine.close() is None

    good = engine.accept(0, add(LINE_A, 5, rtag=0x33))
    assert (good.seq, good.value, good.status) == (0, 0, STATUS_OK)


# SEQUENCE ORDER

def test_west0_before_west1_in_one_cycle():
    engine = Engine()
    first, second = engine.accept_cycle(add(LINE_A, 1, rtag=1), Request(OP_SWAP, 2, LINE_A, 10))
    assert (first.seq, first.value) == (0, 0)
    assert (second.seq, second.value) == (1, 1)
    assert engine.word(LINE_A) == 10


def test_sequence_number_wraps():
    engine = Engine()
    engine.next_seq = 0xFFFF
    assert engine.accept(0, add(LINE_A)).seq == 0xFFFF
    assert engine.accept(0, add(LINE_A)).seq == 0
    engine.close()
    engine.answered(0xFFFF)
    engine.answered(0)
    engine.acknowledge(0)
    assert engine.log == {}


def test_log_holds_512_entries():
    engine = Engine()
    for _ in range(512):
        engine.accept(0, add(LINE_A))
    with pytest.raises(ProtocolError):
        engine.accept(0, add(LINE_A))


# EPOCHS

def test_epoch_numbers_wrap_and_empty_epochs_stay_open():
    engine = Engine()
    assert engine.close() is None
    engine.open_epoch = 255
    engine.accept(0, add(LINE_A))
    assert engine.close() == 255
    assert engine.open_epoch == 0


def test_at_most_four_closed_epochs_wait():
    engine = Engine()
    for epoch in range(4):
        engine.accept(0, add(LINE_A))
        assert engine.close() == epoch
    engine.accept(0, add(LINE_A))
    assert engine.close() is None
    engine.answered(0)
    engine.acknowledge(0)
    assert engine.close() == 4


def test_epoch_boundary_and_durable_images():
    engine = Engine()
    for seq in range(2):
        engine.answered(engine.accept(0, add(LINE_A if seq == 0 else LINE_B, seq + 1)).seq)
    assert engine.close() == 0
    engine.answered(engine.accept(1, add(LINE_A, 4)).seq)
    assert engine.close() == 1

    assert engine.epoch_image(0) == {word(LINE_A): 1, word(LINE_B): 2}
    assert engine.epoch_image(1) == {word(LINE_A): 5, word(LINE_B): 2}
    with pytest.raises(ProtocolError):
        engine.acknowledge(1)
    engine.acknowledge(0)
    assert engine.durable == {word(LINE_A): 1, word(LINE_B): 2}
    assert sorted(engine.log) == [2]


def test_write_tagged_with_an_epoch_holds_no_newer_update():
    engine = Engine()
    engine.accept(0, add(LINE_A))
    engine.accept(0, add(LINE_A))
    engine.close()
    engine.accept(0, add(LINE_A))
    assert engine.write_allowed(0, word(LINE_A), 2)
    assert engine.write_allowed(0, word(LINE_A), 1)
    assert not engine.write_allowed(0, word(LINE_A), 3)
    assert engine.write_allowed(1, word(LINE_A), 3)


# MESSAGE MODEL COUNTEREXAMPLES

def test_close_covers_atomics_still_on_the_spine():
    # the close is taken while the atomic is still on the request spine
    engine = Engine()
    engine.answered(engine.accept(0, add(LINE_A)).seq)
    assert engine.close() == 0
    assert engine.epoch_image(0) == {word(LINE_A): 1}
    engine.acknowledge(0)
    assert engine.log == {}


def test_acknowledge_taken_during_power_loss_is_not_replayed():
    engine = Engine()
    engine.answered(engine.accept(0, add(LINE_A)).seq)
    engine.close()
    engine.accept(0, add(OTHER_BANK))
    engine.accept(0, add(OTHER_BANK))
    replayed = engine.power_loss(acknowledged=[0])

    assert engine.durable == {word(LINE_A): 1}
    assert engine.word(LINE_A) == 1
    assert engine.word(OTHER_BANK) == 2
    assert replayed == [Response(0, 0, 1, STATUS_REPLAYED), Response(1, 0, 2, STATUS_REPLAYED)]


def test_every_accepted_atomic_is_answered_once_across_power_loss():
    engine = Engine()
    first = engine.accept(0, add(LINE_A, rtag=1))
    engine.answered(first.seq)
    engine.accept(0, add(LINE_A, rtag=2))
    engine.accept(1, add(LINE_A, rtag=3))
    replayed = engine.power_loss()

    assert replayed == [Response(1, 2, 1, STATUS_REPLAYED), Response(2, 3, 2, STATUS_REPLAYED)]
    assert engine.word(LINE_A) == 3
    assert [c.epoch for c in engine.closed] == [0]


def test_second_power_loss_restarts_replay():
    engine = Engine()
    engine.answered(engine.accept(0, add(LINE_A, rtag=1)).seq)
    engine.accept(0, add(LINE_A, rtag=2))
    first_replay = engine.power_loss()
    second_replay = engine.power_loss()

    assert first_replay == second_replay == [Response(1, 2, 1, STATUS_REPLAYED)]
    assert [c.epoch for c in engine.closed] == [1]
    engine.answered(1)
    engine.acknowledge(1)
    assert engine.durable == {word(LINE_A): 2}
    assert engine.log == {}


def test_barrier_waits_for_every_response_of_its_epoch():
    engine = Engine()
    held = [engine.accept(0, add(address)) for address in (OTHER_BANK, LINE_A, OTHER_BANK)]
    engine.answered(held[0].seq)
    engine.answered(held[1].seq)
    engine.close()
    assert not engine.barrier_ready(0)
    with pytest.raises(ProtocolError):
        engine.acknowledge(0)

    engine.answered(held[2].seq)
    assert engine.barrier_ready(0)
    engine.acknowledge(0)
    assert engine.power_loss() == []
    assert engine.durable == {word(OTHER_BANK): 2, word(LINE_A): 1}


def test_core_reset_keeps_only_acknowledged_epochs():
    engine = Engine()
    engine.answered(engine.accept(0, add(LINE_A)).seq)
    engine.close()
    engine.answered(engine.accept(0, add(LINE_A)).seq)
    engine.close()
    engine.core_reset(acknowledged=[0])

    assert engine.durable == {word(LINE_A): 1}
    assert engine.open_epoch == 0
    response = engine.accept(0, add(LINE_A))
    assert (response.seq, response.value) == (0, 1)
    assert engine.close() == 0


def test_fill_waits_for_write_back_of_the_same_line():
    # A is evicted by B on the same index, then missed again
    assert address_fields(LINE_A)[:2] == address_fields(LINE_B)[:2]
    engine = Engine()
    engine.accept(0, add(LINE_A))
    engine.accept(0, add(LINE_B))
    third = engine.accept(0, add(LINE_A))
    assert third.value == 1
    engine.close()
    assert engine.epoch_image(0) == {word(LINE_A): 2, word(LINE_B): 1}


def test_old_value_ignores_memory_side_power_loss():
    # memory loses the unacknowledged write of A before pl_fail reaches the engine
    engine = Engine()
    engine.answered(engine.accept(0, add(LINE_A)).seq)
    engine.answered(engine.accept(0, add(LINE_B)).seq)
    third = engine.accept(0, add(LINE_A))
    assert third.value == 1

    replayed = engine.power_loss()
    assert replayed == [Response(1, 0, 2, STATUS_REPLAYED)]
    assert engine.word(LINE_A) == 2
    assert engine.word(LINE_B) == 1


# PIPELINE MODEL COUNTEREXAMPLES

def test_line_forwarding_after_flush_tag_write():
    engine = Engine()
    engine.accept(0, add(LINE_A))
    engine.accept(0, add(LINE_A))
    engine.close()
    engine.accept(0, add(LINE_A))
    assert engine.epoch_image(0) == {word(LINE_A): 2}
    assert not engine.write_allowed(0, word(LINE_A), 3)


def test_join_by_index_whatever_the_tag():
    engine = Engine()
    engine.accept(0, add(LINE_A + 8))
    engine.accept(0, add(LINE_B + 8))
    engine.accept(0, add(LINE_A))
    engine.close()
    assert engine.epoch_image(0) == {word(LINE_A, 1): 1, word(LINE_B, 1): 1, word(LINE_A): 1}


def test_flush_read_takes_no_newer_epoch_forward():
    engine = Engine()
    engine.accept(0, add(LINE_A))
    engine.accept(0, add(LINE_C + 8))
    engine.close()
    engine.accept(0, add(LINE_C))
    assert engine.epoch_image(0) == {word(LINE_A): 1, word(LINE_C, 1): 1}
    assert not engine.write_allowed(0, word(LINE_C), 1)
    assert engine.write_allowed(1, word(LINE_C), 1)


def test_flush_skips_line_dirty_in_newer_epoch():
    engine = Engine()
    engine.accept(0, add(LINE_A))
    engine.accept(0, add(LINE_C))
    engine.accept(0, add(LINE_C))
    engine.close()
    engine.accept(0, add(LINE_C))
    assert engine.epoch_image(0) == {word(LINE_A): 1, word(LINE_C): 2}
    assert not engine.write_allowed(0, word(LINE_C), 3)
    assert engine.write_allowed(1, word(LINE_C), 3)


def test_fill_waits_for_newer_write_in_push_buffer():
    # the older write of A is staged, the newer one still in the push buffer
    engine = Engine()
    engine.accept(0, add(LINE_A))
    engine.close()
    engine.accept(0, add(LINE_A))
    engine.accept(0, add(LINE_B))
    fourth = engine.accept(0, add(LINE_A))
    assert fourth.value == 2
    engine.close()
    assert engine.epoch_image(0) == {word(LINE_A): 1}
    assert engine.epoch_image(1) == {word(LINE_A): 3, word(LINE_B): 1}
