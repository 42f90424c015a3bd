import random
import subprocess
import sys
from pathlib import Path

import pytest

from model.aes import Aes256
from model.packer import (
    KEY_INVALIDATE, KEY_WRITE, SET_FLUSH_TIMEOUT, STATUS_REQUEST,
    PACKED, RAW, STATUS, FROM_CONFIG, FROM_DATA,
    OK, LENGTH_RANGE, LENGTH_MISMATCH, KEY_INVALID, NO_FIT, UNKNOWN_TYPE, UNKNOWN_OPCODE,
    Block, Config, Packer, Timeout, kept_bytes, walk_headers,
)
from model.xts import multiply_alpha, xts_encrypt

REPOSITORY = Path(__file__).resolve().parent.parent

# FIPS 197, Advanced Encryption Standard, Appendix C.3 (AES-256)
FIPS_KEY = bytes(range(32))
FIPS_PLAINTEXT = bytes.fromhex("00112233445566778899aabbccddeeff")
FIPS_CIPHERTEXT = bytes.fromhex("8ea2b7ca516745bfeafc49904b496089")

# IEEE Std 1619-2007, Standard for Cryptographic Protection of Data on Block-Oriented
# Storage Devices, Annex B (test vectors), XTS-AES-256 vectors 10 and 11
IEEE_KEY1 = bytes.fromhex("2718281828459045235360287471352662497757247093699959574966967627")
IEEE_KEY2 = bytes.fromhex("3141592653589793238462643383279502884197169399375105820974944592")
IEEE_PLAINTEXT = bytes(range(256)) * 2
VECTOR_10 = bytes.fromhex(
    "1c3b3a102f770386e4836c99e370cf9bea00803f5e482357a4ae12d414a3e63b"
    "5d31e276f8fe4a8d66b317f9ac683f44680a86ac35adfc3345befecb4bb188fd"
    "5776926c49a3095eb108fd1098baec70aaa66999a72a82f27d848b21d4a741b0"
    "c5cd4d5fff9dac89aeba122961d03a757123e9870f8acf1000020887891429ca"
    "2a3e7a7d7df7b10355165c8b9a6d0a7de8b062c4500dc4cd120c0f7418dae3d0"
    "b5781c34803fa75421c790dfe1de1834f280d7667b327f6c8cd7557e12ac3a0f"
    "93ec05c52e0493ef31a12d3d9260f79a289d6a379bc70c50841473d1a8cc81ec"
    "583e9645e07b8d9670655ba5bbcfecc6dc3966380ad8fecb17b6ba02469a020a"
    "84e18e8f84252070c13e9f1f289be54fbc481457778f616015e1327a02b140f1"
    "505eb309326d68378f8374595c849d84f4c333ec4423885143cb47bd71c5edae"
    "9be69a2ffeceb1bec9de244fbe15992b11b77c040f12bd8f6a975a44a0f90c29"
    "a9abc3d4d893927284c58754cce294529f8614dcd2aba991925fedc4ae74ffac"
    "6e333b93eb4aff0479da9a410e4450e0dd7ae4c6e2910900575da401fc07059f"
    "645e8b7e9bfdef33943054ff84011493c27b3429eaedb4ed5376441a77ed4385"
    "1ad77f16f541dfd269d50d6a5f14fb0aab1cbb4c1550be97f7ab4066193c4caa"
    "773dad38014bd2092fa755c824bb5e54c4f36ffda9fcea70b9c6e693e148c151"
)
VECTOR_11 = bytes.fromhex(
    "77a31251618a15e6b92d1d66dffe7b50b50bad552305ba0217a610688eff7e11"
    "e1d0225438e093242d6db274fde801d4cae06f2092c728b2478559df58e837c2"
    "469ee4a4fa794e4bbc7f39bc026e3cb72c33b0888f25b4acf56a2a9804f1ce6d"
    "3d6e1dc6ca181d4b546179d55544aa7760c40d06741539c7e3cd9d2f6650b201"
    "3fd0eeb8c2b8e3d8d240ccae2d4c98320a7442e1c8d75a42d6e6cfa4c2eca179"
    "8d158c7aecdf82490f24bb9b38e108bcda12c3faf9a21141c3613b58367f922a"
    "aa26cd22f23d708dae699ad7cb40a8ad0b6e2784973dcb605684c08b8d6998c6"
    "9aac049921871ebb65301a4619ca80ecb485a31d744223ce8ddc2394828d6a80"
    "470c092f5ba413c3378fa6054255c6f9df4495862bbb3287681f931b687c888a"
    "bf844dfc8fc28331e579928cd12bd2390ae123cf03818d14dedde5c0c24c8ab0"
    "18bfca75ca096f2d531f3d1619e785f1ada437cab92e980558b3dce1474afb75"
    "bfedbf8ff54cb2618e0244c9ac0d3c66fb51598cd2db11f9be39791abe447c63"
    "094f7c453b7ff87cb5bb36b7c79efb0872d17058b83b15ab0866ad8a58656c5a"
    "7e20dbdf308b2461d97c0ec0024a2715055249cf3b478ddd4740de654f75ca68"
    "6e0d7345c69ed50cdc2a8b332b1f8824108ac937eb050585608ee734097fc090"
    "54fbff89eeaeea791f4a7ab1f9868294a4f9e27b42af8100cb9d59cef9645803"
)

SLOT_A = 0x0000_1234_5678
SLOT_B = 0x8000_0000_00A5
SLOT_C = 0xFFFF_FFFF_FFFF


def keys_of(index, generation=0):
    rng = random.Random(1000 * index + generation)
    return rng.randbytes(32), rng.randbytes(32)


def key_write(index, generation=0):
    data_key, tweak_key = keys_of(index, generation)
    return Config(KEY_WRITE, index, data_key=data_key, tweak_key=tweak_key)


def ready(*key_slots):
    packer = Packer()
    packer.run([key_write(index) for index in key_slots])
    packer.egress.clear()
    return packer


def data(length, seed=0):
    return random.Random(length * 7919 + seed).randbytes(length)


def block(slot, key, size, seed=0, **options):
    return Block(slot, key, data(size, seed), **options)


def summary(egress):
    names = {PACKED: "packed", RAW: "raw"}
    return [("status", packet.code) if packet.kind == STATUS else (names[packet.kind], packet.slot)
            for packet in egress]


def ciphertext_of(packet):
    return b"".join(beat.to_bytes(16, "little") for beat in packet.beats)


# AES and XTS

def test_aes256_fips197_appendix_c3():
    assert Aes256(FIPS_KEY).encrypt_block(FIPS_PLAINTEXT) == FIPS_CIPHERTEXT


@pytest.mark.parametrize("data_unit, expected", [(0xFF, VECTOR_10), (0xFFFF, VECTOR_11)])
def test_xts_ieee1619_annex_b(data_unit, expected):
    assert xts_encrypt(IEEE_KEY1, IEEE_KEY2, data_unit, IEEE_PLAINTEXT, 512) == expected


def test_multiply_alpha():
    assert multiply_alpha(b"\x80" + bytes(15)) == b"\x00\x01" + bytes(14)
    assert multiply_alpha(bytes(15) + b"\x80") == b"\x87" + bytes(15)


def test_xts_against_cryptography_package():
    # A missing package fails this test, because a skipped cross-check would read as a pass.
    from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

    rng = random.Random(2007)
    for _ in range(4):
        data_key, tweak_key = rng.randbytes(32), rng.randbytes(32)
        slot = rng.getrandbits(48)
        plaintext = rng.randbytes(4096)
        encryptor = Cipher(algorithms.AES(data_key + tweak_key), modes.XTS(slot.to_bytes(16, "little"))).encryptor()
        assert xts_encrypt(data_key, tweak_key, slot, plaintext) == encryptor.update(plaintext) + encryptor.finalize()


# ingress beats

def test_beats_start_at_offset():
    payload = data(40)
    beats = Block(SLOT_A, 3, payload, offset=13).beats()
    assert [beat.keep for beat in beats] == [0xE000, 0xFFFF, 0xFFFF, 0x001F]
    assert [beat.last for beat in beats] == [False, False, False, True]
    assert beats[0].user == 3 << 3 | 40 << 9 | SLOT_A << 22
    assert all(beat.user == 0 for beat in beats[1:])
    assert kept_bytes(beats) == payload


def test_short_block_in_one_beat():
    beats = Block(SLOT_A, 3, b"\x11\x22", offset=14).beats()
    assert len(beats) == 1
    assert beats[0].keep == 0xC000
    assert beats[0].last


# packing

def test_mixed_sector_decodes_by_headers():
    packer = ready(3)
    shapes = [(1, 15), (16, 0), (17, 15), (100, 3), (1000, 9), (255, 1), (33, 8)]
    payloads = [data(length, seed=index) for index, (length, _) in enumerate(shapes)]
    packets = [Block(SLOT_A, 3, payload, offset=offset) for payload, (_, offset) in zip(payloads, shapes)]
    egress = packer.run(packets + [Config(STATUS_REQUEST)])

    assert summary(egress) == [("packed", SLOT_A), ("status", OK)]
    sector = egress[0]
    assert sector.user == PACKED | 3 << 2 | SLOT_A << 8
    assert len(sector.beats) == 256
    assert walk_headers(sector.plaintext) == payloads

    used = sum(1 + -(-length // 16) for length, _ in shapes)
    assert not any(sector.plaintext[16 * used:])
    header = sector.plaintext[0:16]
    assert header == bytes([1, 0, 1, 0]) + bytes(12)

    data_key, tweak_key = keys_of(3)
    assert ciphertext_of(sector) == xts_encrypt(data_key, tweak_key, SLOT_A, sector.plaintext)


def test_block_padding_is_zero():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 5, offset=2), Config(STATUS_REQUEST)])
    plaintext = egress[0].plaintext
    assert plaintext[0:4] == bytes([5, 0, 1, 0])
    assert plaintext[16:21] == data(5)
    assert not any(plaintext[21:])


# close rules

def test_close_on_block_for_other_slot():
    packer = ready(3)
    packer.run([block(SLOT_A, 3, 100)])
    assert packer.egress == []
    packer.run([block(SLOT_B, 3, 100)])
    assert summary(packer.egress) == [("packed", SLOT_A)]
    assert packer.open.slot == SLOT_B


def test_close_on_block_for_other_key_of_other_slot():
    packer = ready(3, 4)
    egress = packer.run([block(SLOT_A, 3, 100), block(SLOT_B, 4, 100), Config(STATUS_REQUEST)])
    assert [(packet.kind, packet.key) for packet in egress] == [(PACKED, 3), (PACKED, 4), (STATUS, 0)]


@pytest.mark.parametrize("raw_slot", [SLOT_A, SLOT_B])
def test_close_on_incompressible_block(raw_slot):
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), block(raw_slot, 3, 4096, incompressible=True)])
    assert summary(egress) == [("packed", SLOT_A), ("raw", raw_slot)]
    assert egress[1].plaintext == data(4096)
    data_key, tweak_key = keys_of(3)
    assert ciphertext_of(egress[1]) == xts_encrypt(data_key, tweak_key, raw_slot, data(4096))


def test_close_on_configuration_packet():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), Config(SET_FLUSH_TIMEOUT, value=50)])
    assert summary(egress) == [("packed", SLOT_A), ("status", OK)]


def test_open_with_two_granules_left():
    # 4048 bytes take 254 granules, so two are left and the sector stays open
    packer = ready(3)
    packer.run([block(SLOT_A, 3, 4048)])
    assert packer.egress == []
    assert packer.open.room == 2
    packer.run([block(SLOT_A, 3, 16)])
    assert summary(packer.egress) == [("packed", SLOT_A)]
    assert walk_headers(packer.egress[0].plaintext) == [data(4048), data(16)]


@pytest.mark.parametrize("length", [4064, 4080])
def test_close_with_fewer_than_two_granules_left(length):
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, length)])
    assert summary(egress) == [("packed", SLOT_A)]
    assert packer.open is None


def test_close_on_flush_timeout():
    packer = ready(3)
    egress = packer.run([Config(SET_FLUSH_TIMEOUT, value=100), block(SLOT_A, 3, 100), Timeout()])
    assert summary(egress) == [("status", OK), ("packed", SLOT_A)]


def test_flush_timeout_off_keeps_sector_open():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), Timeout()])
    assert egress == []
    assert packer.open is not None


# errors

@pytest.mark.parametrize("length, incompressible", [(0, False), (4081, False), (4095, True), (4097, True), (100, True)])
def test_length_range(length, incompressible):
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, length, incompressible=incompressible)])
    assert summary(egress) == [("status", LENGTH_RANGE)]
    status = egress[0]
    assert status.user == STATUS | 3 << 2 | SLOT_A << 8
    assert (status.origin, status.detail, status.value, status.tag) == (FROM_DATA, length, 0, 0)


@pytest.mark.parametrize("options", [
    {"last_beat": 2},
    {"last_beat": 9},
    {"length": 101},
    {"length": 99},
])
def test_length_mismatch(options):
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100, offset=5, **options)])
    assert summary(egress) == [("status", LENGTH_MISMATCH)]
    assert egress[0].detail == options.get("length", 100)
    assert packer.open is None


def test_length_mismatch_of_incompressible_block():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), block(SLOT_B, 3, 4096, incompressible=True, last_beat=254)])
    assert summary(egress) == [("packed", SLOT_A), ("status", LENGTH_MISMATCH)]


@pytest.mark.parametrize("opcode, last_beat", [(KEY_WRITE, 2), (KEY_WRITE, 5), (STATUS_REQUEST, 1), (KEY_INVALIDATE, 3)])
def test_length_mismatch_of_configuration_packet(opcode, last_beat):
    packer = ready(3)
    packer.run([block(SLOT_A, 3, 100)])
    packer.run([Config(opcode, 3, tag=0xFEED, last_beat=last_beat)])
    assert summary(packer.egress) == [("status", LENGTH_MISMATCH)]
    status = packer.egress[0]
    assert (status.origin, status.detail, status.tag, status.slot) == (FROM_CONFIG, opcode, 0xFEED, 0)

    # no effect: the sector stays open and the key slot keeps its state
    assert packer.open.slot == SLOT_A
    assert packer.valid[3]


def test_key_invalid():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 4, 100), block(SLOT_B, 4, 4096, incompressible=True)])
    assert summary(egress) == [("status", KEY_INVALID), ("status", KEY_INVALID)]
    assert egress[0].key == 4


def test_key_invalid_after_invalidate():
    packer = ready(3)
    egress = packer.run([Config(KEY_INVALIDATE, 3), block(SLOT_A, 3, 100)])
    assert summary(egress) == [("status", OK), ("status", KEY_INVALID)]


def test_no_fit_for_other_key():
    packer = ready(3, 4)
    egress = packer.run([block(SLOT_A, 3, 100), block(SLOT_A, 4, 100)])
    assert summary(egress) == [("status", NO_FIT)]
    assert packer.open.blocks == 1


def test_no_fit_for_too_few_granules():
    # 3000 bytes take 189 granules, 1100 bytes would need 70 of the 67 left, 1056 take all 67
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 3000), block(SLOT_A, 3, 1100), block(SLOT_A, 3, 1056)])
    assert summary(egress) == [("status", NO_FIT), ("packed", SLOT_A)]
    assert walk_headers(egress[1].plaintext) == [data(3000), data(1056)]


def test_unknown_type():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100, packet_type=2), block(SLOT_A, 3, 100, packet_type=3)])
    assert summary(egress) == [("status", UNKNOWN_TYPE), ("status", UNKNOWN_TYPE)]
    assert packer.open is None


def test_unknown_opcode():
    packer = ready(3)
    packer.run([block(SLOT_A, 3, 100)])
    packer.run([Config(0x09, 7, value=5, tag=0x1234_5678_9ABC_DEF0)])
    assert summary(packer.egress) == [("status", UNKNOWN_OPCODE)]
    status = packer.egress[0]
    assert status.user == STATUS | 7 << 2
    assert (status.origin, status.detail, status.value, status.tag) == (FROM_CONFIG, 0x09, 0, 0x1234_5678_9ABC_DEF0)
    assert packer.open.slot == SLOT_A


def test_check_order():
    packer = ready(3)
    egress = packer.run([
        block(SLOT_A, 9, 0, packet_type=2),
        block(SLOT_A, 9, 0),
        block(SLOT_A, 3, 100),
        block(SLOT_A, 9, 100),
    ])
    assert summary(egress) == [("status", UNKNOWN_TYPE), ("status", LENGTH_RANGE), ("status", KEY_INVALID)]


def test_first_beat_error_leaves_sector_open():
    packer = ready(3)
    egress = packer.run([
        block(SLOT_A, 3, 100, seed=1),
        block(SLOT_B, 3, 5000),
        block(SLOT_B, 8, 100),
        block(SLOT_B, 3, 100, incompressible=True),
        block(SLOT_A, 3, 100, seed=2),
        Config(STATUS_REQUEST),
    ])
    assert summary(egress) == [("status", LENGTH_RANGE), ("status", KEY_INVALID), ("status", LENGTH_RANGE),
                               ("packed", SLOT_A), ("status", OK)]
    assert walk_headers(egress[3].plaintext) == [data(100, 1), data(100, 2)]


# current slot

def test_timeout_then_same_slot_does_not_fit():
    packer = ready(3)
    egress = packer.run([Config(SET_FLUSH_TIMEOUT, value=100), block(SLOT_A, 3, 100), Timeout(), block(SLOT_A, 3, 100)])
    assert summary(egress) == [("status", OK), ("packed", SLOT_A), ("status", NO_FIT)]


def test_same_slot_after_configuration_does_not_fit():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), Config(STATUS_REQUEST), block(SLOT_A, 3, 100)])
    assert summary(egress) == [("packed", SLOT_A), ("status", OK), ("status", NO_FIT)]


def test_same_slot_after_full_sector_does_not_fit():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 4080), block(SLOT_A, 3, 1)])
    assert summary(egress) == [("packed", SLOT_A), ("status", NO_FIT)]


def test_other_slot_ends_current_slot():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), block(SLOT_B, 3, 100), block(SLOT_A, 3, 100), Config(STATUS_REQUEST)])
    assert summary(egress) == [("packed", SLOT_A), ("packed", SLOT_B), ("packed", SLOT_A), ("status", OK)]


def test_incompressible_for_current_slot_follows_packed_sector():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), block(SLOT_A, 3, 4096, incompressible=True), block(SLOT_A, 3, 100)])
    assert summary(egress) == [("packed", SLOT_A), ("raw", SLOT_A), ("status", NO_FIT)]


def test_incompressible_for_other_slot_ends_current_slot():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), block(SLOT_B, 3, 4096, incompressible=True), block(SLOT_A, 3, 100)])
    assert summary(egress) == [("packed", SLOT_A), ("raw", SLOT_B)]
    assert packer.open.slot == SLOT_A


# rewind

def test_rewound_only_block_discards_sector():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100, last_beat=3), block(SLOT_B, 3, 100), Config(STATUS_REQUEST)])
    assert summary(egress) == [("status", LENGTH_MISMATCH), ("packed", SLOT_B), ("status", OK)]


def test_rewound_only_block_frees_its_slot():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100, length=90), block(SLOT_A, 3, 100), Config(STATUS_REQUEST)])
    assert summary(egress) == [("status", LENGTH_MISMATCH), ("packed", SLOT_A), ("status", OK)]


def test_rewound_block_after_others_keeps_sector():
    packer = ready(3)
    egress = packer.run([
        block(SLOT_A, 3, 100, seed=1),
        block(SLOT_A, 3, 200, last_beat=20),
        block(SLOT_A, 3, 300, seed=3),
        Config(STATUS_REQUEST),
    ])
    assert summary(egress) == [("status", LENGTH_MISMATCH), ("packed", SLOT_A), ("status", OK)]
    assert walk_headers(egress[1].plaintext) == [data(100, 1), data(300, 3)]


def test_rewound_block_that_closed_a_sector():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), block(SLOT_B, 3, 100, last_beat=1), Config(STATUS_REQUEST)])
    assert summary(egress) == [("packed", SLOT_A), ("status", LENGTH_MISMATCH), ("status", OK)]


# status order and contents

def test_error_status_leaves_before_open_sector():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), block(SLOT_C, 5, 100), block(SLOT_A, 3, 50), Config(STATUS_REQUEST)])
    assert summary(egress) == [("status", KEY_INVALID), ("packed", SLOT_A), ("status", OK)]
    assert len(walk_headers(egress[1].plaintext)) == 2


def test_status_order_of_a_mixed_stream():
    packer = ready(3, 4)
    egress = packer.run([
        Config(SET_FLUSH_TIMEOUT, value=64),
        block(SLOT_A, 3, 500),
        block(SLOT_A, 4, 10),
        block(SLOT_B, 4, 4096, incompressible=True),
        block(SLOT_C, 3, 700),
        Config(0x55),
        Timeout(),
        block(SLOT_A, 3, 10),
        block(SLOT_B, 3, 20, last_beat=0),
        Config(STATUS_REQUEST, tag=77),
    ])
    assert summary(egress) == [
        ("status", OK),
        ("status", NO_FIT),
        ("packed", SLOT_A),
        ("raw", SLOT_B),
        ("status", UNKNOWN_OPCODE),
        ("packed", SLOT_C),
        ("packed", SLOT_A),
        ("status", LENGTH_MISMATCH),
        ("status", OK),
    ]
    assert egress[-1].value == 64
    assert egress[-1].tag == 77


def test_status_request_returns_flush_timeout():
    packer = ready()
    egress = packer.run([
        Config(STATUS_REQUEST, 2, tag=1),
        Config(SET_FLUSH_TIMEOUT, 2, value=0xAB12_3456, tag=2),
        Config(STATUS_REQUEST, 2, value=99, tag=3),
    ])
    assert [(packet.code, packet.detail, packet.value, packet.tag) for packet in egress] == [
        (OK, STATUS_REQUEST, 0, 1),
        (OK, SET_FLUSH_TIMEOUT, 0, 2),
        (OK, STATUS_REQUEST, 0x12_3456, 3),
    ]
    assert all(packet.user == STATUS | 2 << 2 for packet in egress)
    assert all(packet.origin == FROM_CONFIG for packet in egress)


def test_key_write_applies_to_later_sectors():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), key_write(3, generation=1), block(SLOT_B, 3, 100), Config(STATUS_REQUEST)])
    assert summary(egress) == [("packed", SLOT_A), ("status", OK), ("packed", SLOT_B), ("status", OK)]

    old_data, old_tweak = keys_of(3)
    new_data, new_tweak = keys_of(3, generation=1)
    assert ciphertext_of(egress[0]) == xts_encrypt(old_data, old_tweak, SLOT_A, egress[0].plaintext)
    assert ciphertext_of(egress[2]) == xts_encrypt(new_data, new_tweak, SLOT_B, egress[2].plaintext)


def test_key_invalidate_closes_sector_under_old_key():
    packer = ready(3)
    egress = packer.run([block(SLOT_A, 3, 100), Config(KEY_INVALIDATE, 3), block(SLOT_B, 3, 100)])
    assert summary(egress) == [("packed", SLOT_A), ("status", OK), ("status", KEY_INVALID)]
    data_key, tweak_key = keys_of(3)
    assert ciphertext_of(egress[0]) == xts_encrypt(data_key, tweak_key, SLOT_A, egress[0].plaintext)


def test_key_slots_invalid_after_reset():
    packer = Packer()
    egress = packer.run([block(SLOT_A, slot, 16) for slot in (0, 63)])
    assert summary(egress) == [("status", KEY_INVALID), ("status", KEY_INVALID)]


# generated vectors

def test_vector_files_are_current(tmp_path):
    script = REPOSITORY / "model" / "make_vectors.py"
    subprocess.run([sys.executable, "-B", str(script), str(tmp_path)], check=True)
    for name in ("xts_case_in.hex", "xts_case_out.hex"):
        generated = (tmp_path / name).read_text()
        assert generated == (REPOSITORY / "tests" / "cases" / name).read_text(), name

        lines = generated.splitlines()
        assert lines[0] == "// generated by model/make_vectors.py, do not edit"
        assert all(len(line) == 54 for line in lines[1:])
        assert int(lines[1], 16) == len(lines) - 2 < 1500
