"""XTS-AES-256 encryption of one data unit after IEEE Std 1619."""

from .aes import Aes256

BLOCK_BYTES = 16
SECTOR_BYTES = 4096


def multiply_alpha(tweak):
    # The tweak is a little-endian 128-bit value, so the shift carries from byte 0 upwards.
    value = int.from_bytes(tweak, "little") << 1
    if value >> 128:
        value = (value ^ 0x87) & ((1 << 128) - 1)
    return value.to_bytes(16, "little")


def tweak_sequence(tweak_key, data_unit, count):
    tweak = Aes256(tweak_key).encrypt_block(data_unit.to_bytes(16, "little"))
    sequence = []
    for _ in range(count):
        sequence.append(tweak)
        tweak = multiply_alpha(tweak)
    return sequence


def xts_encrypt(data_key, tweak_key, data_unit, plaintext, length=SECTOR_BYTES):
    if len(plaintext) != length or length % BLOCK_BYTES:
        raise ValueError("data unit must be %d bytes, a whole number of blocks" % length)
    cipher = Aes256(data_key)
    tweaks = tweak_sequence(tweak_key, data_unit, length // BLOCK_BYTES)

    ciphertext = bytearray()
    for j, tweak in enumerate(tweaks):
        block = plaintext[BLOCK_BYTES * j:BLOCK_BYTES * (j + 1)]
        whitened = bytes(p ^ t for p, t in zip(block, tweak))
        ciphertext += bytes(c ^ t for c, t in zip(cipher.encrypt_block(whitened), tweak))
    return bytes(ciphertext)
