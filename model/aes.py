"""AES-256 block encryption after FIPS 197."""

ROUNDS = 14


def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def build_sbox():
    sbox = []
    for x in range(256):
        # x^254 is the multiplicative inverse, and 0 maps to 0
        inverse = 1
        for _ in range(254):
            inverse = multiply(inverse, x)
        if x == 0:
            inverse = 0

        value = 0x63
        for shift in range(5):
            value ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(value)
    return sbox


SBOX = build_sbox()
TIMES2 = [multiply(x, 2) for x in range(256)]
TIMES3 = [multiply(x, 3) for x in range(256)]

# byte r + 4c of the state is row r, column c
SHIFT_ROWS = [r + 4 * ((c + r) % 4) for c in range(4) for r in range(4)]


def sub_word(word):
    return [SBOX[b] for b in word]


def expand_key(key):
    if len(key) != 32:
        raise ValueError("AES-256 needs a 32-byte key")
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 4 * (ROUNDS + 1)):
        temp = words[i - 1]
        if i % 8 == 0:
            temp = sub_word(temp[1:] + temp[:1])
            temp[0] ^= rcon
            rcon = multiply(rcon, 2)
        elif i % 8 == 4:
            temp = sub_word(temp)
        words.append([a ^ b for a, b in zip(words[i - 8], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(ROUNDS + 1)]


def mix_columns(state):
    mixed = []
    for c in range(4):
        a0, a1, a2, a3 = state[4 * c:4 * c + 4]
        mixed += [
            TIMES2[a0] ^ TIMES3[a1] ^ a2 ^ a3,
            a0 ^ TIMES2[a1] ^ TIMES3[a2] ^ a3,
            a0 ^ a1 ^ TIMES2[a2] ^ TIMES3[a3],
            TIMES3[a0] ^ a1 ^ a2 ^ TIMES2[a3],
        ]
    return mixed


class Aes256:
    def __init__(self, key):
        self.round_keys = expand_key(bytes(key))

    def encrypt_block(self, block):
        if len(block) != 16:
            raise ValueError("AES block is 16 bytes")
        state = [b ^ k for b, k in zip(block, self.round_keys[0])]
        for round_index in range(1, ROUNDS + 1):
            state = [SBOX[b] for b in state]
            state = [state[i] for i in SHIFT_ROWS]
            if round_index != ROUNDS:
                state = mix_columns(state)
            state = [b ^ k for b, k in zip(state, self.round_keys[round_index])]
        return bytes(state)
