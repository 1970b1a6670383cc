SIZE = 32
LEVELS = 3
MAGNITUDE_LIMIT = (1 << 15) - 1


def check_stored(values):
    for value in values:
        assert -MAGNITUDE_LIMIT <= value <= MAGNITUDE_LIMIT, f"stored value {value} needs more than 15 magnitude bits"


def mirror(index, length):
    if index < 0:
        return -index
    if index > length - 1:
        return 2 * (length - 1) - index
    return index


def high_pass(signal, j):
    length = len(signal)
    near = signal[mirror(2 * j, length)] + signal[mirror(2 * j + 2, length)]
    far = signal[mirror(2 * j - 2, length)] + signal[mirror(2 * j + 4, length)]
    return signal[2 * j + 1] - ((9 * near - far + 8) >> 4)


def forward_1d(signal):
    half = len(signal) // 2
    high = [high_pass(signal, j) for j in range(half)]
    low = []
    for j in range(half):
        previous = high[j - 1] if j > 0 else high[0]
        low.append(signal[2 * j] - ((2 - (previous + high[j])) >> 2))
    return low + high


def inverse_1d(coefficients):
    length = len(coefficients)
    half = length // 2
    low = coefficients[:half]
    high = coefficients[half:]
    signal = [0] * length
    for j in range(half):
        previous = high[j - 1] if j > 0 else high[0]
        signal[2 * j] = low[j] + ((2 - (previous + high[j])) >> 2)

    # the odd samples need only even ones, which are all known now
    for j in range(half):
        near = signal[mirror(2 * j, length)] + signal[mirror(2 * j + 2, length)]
        far = signal[mirror(2 * j - 2, length)] + signal[mirror(2 * j + 4, length)]
        signal[2 * j + 1] = high[j] + ((9 * near - far + 8) >> 4)
    return signal


def rows_pass(array, length, step):
    for y in range(length):
        array[y][:length] = step(array[y][:length])


def columns_pass(array, length, step):
    for x in range(length):
        column = step([array[y][x] for y in range(length)])
        for y in range(length):
            array[y][x] = column[y]


def level_shift(pixels):
    return [[pixels[SIZE * y + x] - 2048 for x in range(SIZE)] for y in range(SIZE)]


def forward(pixels):
    array = level_shift(pixels)
    for level in range(LEVELS):
        length = SIZE >> level
        rows_pass(array, length, forward_1d)
        check_stored(value for row in array[:length] for value in row[:length])
        columns_pass(array, length, forward_1d)
        check_stored(value for row in array[:length] for value in row[:length])
    return array


def inverse(array):
    array = [list(row) for row in array]
    for level in reversed(range(LEVELS)):
        length = SIZE >> level
        columns_pass(array, length, inverse_1d)
        rows_pass(array, length, inverse_1d)
    return [array[y][x] + 2048 for y in range(SIZE) for x in range(SIZE)]


def sign_magnitude(value):
    assert abs(value) <= MAGNITUDE_LIMIT
    return (0x8000 | -value) if value < 0 else value


def band_level(x, y):
    if x >= 16 or y >= 16:
        return 3
    if x >= 8 or y >= 8:
        return 2
    if x >= 4 or y >= 4:
        return 1
    return 0
