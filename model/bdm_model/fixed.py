"""Integer helpers that mirror two's complement hardware arithmetic."""


def wrap(value, bits):
    mask = (1 << bits) - 1
    value = int(value) & mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    return wrap(value, bits)


def to_unsigned(value, bits):
    return wrap_unsigned(value, bits)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, int(value)))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, int(value)))


def shift_right(value, amount):
    # arithmetic shift, rounds toward minus infinity like >>> on a signed vector
    return int(value) >> amount


def round_shift(value, amount):
    # adds half an output step before the arithmetic shift (ties round up)
    if amount == 0:
        return int(value)
    return (int(value) + (1 << (amount - 1))) >> amount


def complex_multiply(a_real, a_imag, b_real, b_imag):
    real = int(a_real) * int(b_real) - int(a_imag) * int(b_imag)
    imag = int(a_real) * int(b_imag) + int(a_imag) * int(b_real)
    return real, imag


def conjugate_multiply(a_real, a_imag, b_real, b_imag):
    # a * conj(b)
    real = int(a_real) * int(b_real) + int(a_imag) * int(b_imag)
    imag = int(a_imag) * int(b_real) - int(a_real) * int(b_imag)
    return real, imag


def bit_length_signed(value):
    # bits needed to hold value as a signed vector
    value = int(value)
    if value < 0:
        value = ~value
    return value.bit_length() + 1
