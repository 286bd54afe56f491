import numpy as np

LANES = 4
SAMPLE_BITS = 12
RESULT_BITS = 14
COEFFICIENT_BITS = 10
ACCUMULATOR_BITS = 46
CAPTURE_CYCLES = 512
CAPTURE_ROWS = 256
BANK_ROWS = 256
MAXIMUM_SHIFT = 45


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def limits(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def sat(value, bits):
    low, high = limits(bits)
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def check_range(values, bits, name):
    low, high = limits(bits)
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise ValueError(f"{name} outside {bits}-bit range")


def term_count(depth):
    if depth not in (1, 2, 3):
        raise ValueError("depth must be 1, 2 or 3")
    return 3 * depth - 1


def term_names(depth):
    names = [None] * term_count(depth)
    for m in range(depth):
        names[2 * m] = f"sq_{m}"
        names[2 * m + 1] = f"cube_{m}"
    for m in range(1, depth):
        names[2 * depth + m - 1] = f"cross_{m}"
    return names


# lane arithmetic

def square(x):
    return rnd(x * x, 8)


def cube(x):
    return rnd(square(x) * x, 11)


def terms(series, depth, history):
    """Terms [K][n] of series[history:]; the first history entries are predecessors only."""
    series = np.asarray(series, dtype=np.int64)
    count = len(series) - history
    squares = square(series)
    cubes = cube(series)
    current = series[history:]
    result = np.empty((term_count(depth), count), dtype=np.int64)
    for m in range(depth):
        result[2 * m] = squares[history - m:history - m + count]
        result[2 * m + 1] = cubes[history - m:history - m + count]
    for m in range(1, depth):
        result[2 * depth + m - 1] = rnd(current * series[history - m:history - m + count], 8)
    return result


def run_lanes(samples, coefficients, bypass=False, previous=None, depth=2):
    """Results [cycles][4] of the four lanes; previous holds the samples of the cycle before."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, LANES)
    coefficients = np.asarray(coefficients, dtype=np.int64).reshape(LANES, term_count(depth))
    check_range(samples, SAMPLE_BITS, "sample")
    check_range(coefficients, COEFFICIENT_BITS, "coefficient")
    if bypass:
        return 4 * samples
    if previous is None:
        previous = np.zeros(LANES, dtype=np.int64)
    previous = np.asarray(previous, dtype=np.int64).reshape(LANES)
    check_range(previous, SAMPLE_BITS, "sample")

    series = np.concatenate([previous, samples.reshape(-1)])
    lane_terms = terms(series, depth, LANES).reshape(term_count(depth), -1, LANES)
    weighted = rnd(lane_terms * coefficients.T[:, None, :], 13)
    total = 4 * samples + weighted.sum(axis=0)
    return sat(total, RESULT_BITS)


# coefficient bank

def lane_rows(depth):
    return 2 if depth == 3 else 1


def profile_count(depth):
    return BANK_ROWS // (LANES * lane_rows(depth))


def profile_addresses(profile, depth):
    """Bank row addresses of each lane of a profile."""
    if not 0 <= profile < profile_count(depth):
        raise ValueError("profile out of range")
    rows = lane_rows(depth)
    return [[LANES * rows * profile + rows * lane + row for row in range(rows)]
            for lane in range(LANES)]


def pack_lane(coefficients, depth):
    coefficients = [int(value) for value in coefficients]
    if len(coefficients) != term_count(depth):
        raise ValueError("wrong number of coefficients")
    check_range(coefficients, COEFFICIENT_BITS, "coefficient")
    rows = [0] * lane_rows(depth)
    for k, value in enumerate(coefficients):
        row, field = divmod(k, 6)
        rows[row] |= (value & 0x3FF) << (10 * field)
    return rows


def unpack_lane(rows, depth):
    coefficients = []
    for k in range(term_count(depth)):
        row, field = divmod(k, 6)
        value = (int(rows[row]) >> (10 * field)) & 0x3FF
        coefficients.append(value - 1024 if value & 0x200 else value)
    return coefficients


def pack_profile(profile, coefficients, depth):
    """Bank rows of a profile as a mapping from address to 64-bit row."""
    bank = {}
    addresses = profile_addresses(profile, depth)
    for lane in range(LANES):
        for address, row in zip(addresses[lane], pack_lane(coefficients[lane], depth)):
            bank[address] = row
    return bank


def unpack_profile(bank, profile, depth):
    addresses = profile_addresses(profile, depth)
    return [unpack_lane([bank[address] for address in addresses[lane]], depth)
            for lane in range(LANES)]


# capture rows

def capture_field(dither, sample, result):
    return (int(dither) & 1) << 26 | (int(sample) & 0xFFF) << 14 | (int(result) & 0x3FFF)


def pack_capture(dither, samples, results):
    """Capture SRAM contents [4][256] from arrays [512][4]."""
    dither = np.asarray(dither).reshape(CAPTURE_CYCLES, LANES)
    samples = np.asarray(samples).reshape(CAPTURE_CYCLES, LANES)
    results = np.asarray(results).reshape(CAPTURE_CYCLES, LANES)
    check_range(samples, SAMPLE_BITS, "sample")
    check_range(results, RESULT_BITS, "result")
    rows = []
    for lane in range(LANES):
        fields = [capture_field(dither[cycle, lane], samples[cycle, lane], results[cycle, lane])
                  for cycle in range(CAPTURE_CYCLES)]
        rows.append([fields[2 * row + 1] << 27 | fields[2 * row] for row in range(CAPTURE_ROWS)])
    return rows


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def unpack_capture(rows):
    dither = np.zeros((CAPTURE_CYCLES, LANES), dtype=np.int64)
    samples = np.zeros((CAPTURE_CYCLES, LANES), dtype=np.int64)
    results = np.zeros((CAPTURE_CYCLES, LANES), dtype=np.int64)
    for lane in range(LANES):
        for row in range(CAPTURE_ROWS):
            word = int(rows[lane][row])
            for half in range(2):
                field = word >> (27 * half) & ((1 << 27) - 1)
                cycle = 2 * row + half
                dither[cycle, lane] = field >> 26
                samples[cycle, lane] = signed(field >> 14 & 0xFFF, SAMPLE_BITS)
                results[cycle, lane] = signed(field & 0x3FFF, RESULT_BITS)
    return dither, samples, results


# background estimator

def signs(dither):
    return 2 * np.asarray(dither, dtype=np.int64) - 1


def dither_gains(dither, results, depth):
    """Pass 1: sums S[i][m] and means mu[i][m] over capture cycles 1 to 511."""
    sign_series = signs(dither).reshape(-1)
    result_series = np.asarray(results, dtype=np.int64).reshape(-1)
    first = LANES
    sums = np.zeros((LANES, depth), dtype=np.int64)
    for m in range(depth):
        gains = sign_series[first - m:len(sign_series) - m] * result_series[first:]
        sums[:, m] = gains.reshape(-1, LANES).sum(axis=0)
    means = rnd(sums * 513, 14)
    return sums, means


def cleaned_samples(dither, results, means):
    sign_values = signs(dither).reshape(-1, LANES)
    results = np.asarray(results, dtype=np.int64).reshape(-1, LANES)
    return sat(rnd(16 * results - sign_values * means[:, 0], 6), SAMPLE_BITS)


def correlation_products(dither, results, means, depth):
    """Pass 2: products [4][K][511] in the order the accumulators add them."""
    cleaned = cleaned_samples(dither, results, means).reshape(-1)
    sign_series = signs(dither).reshape(-1)
    result_series = np.asarray(results, dtype=np.int64).reshape(-1)
    first = LANES
    count = len(result_series) - first

    lane_terms = terms(cleaned, depth, first).reshape(term_count(depth), -1, LANES)
    errors = np.empty((depth, count // LANES, LANES), dtype=np.int64)
    for m in range(depth):
        gains = sign_series[first - m:first - m + count] * result_series[first:]
        errors[m] = 16 * gains.reshape(-1, LANES) - means[:, m]

    products = np.empty((term_count(depth), count // LANES, LANES), dtype=np.int64)
    for m in range(depth):
        products[2 * m] = errors[m] * lane_terms[2 * m + 1]
        products[2 * m + 1] = errors[m] * lane_terms[2 * m]
    for m in range(1, depth):
        products[2 * depth + m - 1] = errors[0] * lane_terms[2 * m + 1]
    return products.transpose(2, 0, 1)


def accumulate(start, products):
    """Saturating sums [4][K] at every addition of products [4][K][n]."""
    low, high = limits(ACCUMULATOR_BITS)
    start = np.asarray(start, dtype=np.int64)
    partial = start[..., None] + np.cumsum(products, axis=-1)
    result = partial[..., -1].copy()
    outside = (partial.min(axis=-1) < low) | (partial.max(axis=-1) > high)
    for index in zip(*np.nonzero(outside)):
        value = int(start[index])
        for product in products[index]:
            value = min(max(value + int(product), low), high)
        result[index] = value
    return result


def coefficient_step(coefficients, accumulators, shift):
    """New coefficients and remaining accumulators."""
    if not 0 <= shift <= MAXIMUM_SHIFT:
        raise ValueError("shift out of range")
    accumulators = np.asarray(accumulators, dtype=np.int64)
    step = accumulators if shift == 0 else rnd(accumulators, shift)
    coefficients = sat(np.asarray(coefficients, dtype=np.int64) - step, COEFFICIENT_BITS)
    return coefficients, accumulators - (step << shift)


class Estimator:
    def __init__(self, depth=2):
        self.depth = depth
        self.terms = term_count(depth)
        self.reset()

    def reset(self):
        self.accumulators = np.zeros((LANES, self.terms), dtype=np.int64)
        self.previous_profile = None
        self.sums = None
        self.means = None

    def dither_gains(self, dither, results):
        return dither_gains(dither, results, self.depth)

    def step(self, dither, results, coefficients, shift, profile=0):
        """One block: returns the new coefficients [4][K] and keeps the accumulators."""
        dither = np.asarray(dither).reshape(CAPTURE_CYCLES, LANES)
        results = np.asarray(results).reshape(CAPTURE_CYCLES, LANES)
        coefficients = np.asarray(coefficients, dtype=np.int64).reshape(LANES, self.terms)
        check_range(coefficients, COEFFICIENT_BITS, "coefficient")
        check_range(results, RESULT_BITS, "result")
        if profile != self.previous_profile:
            self.accumulators = np.zeros((LANES, self.terms), dtype=np.int64)

        self.sums, self.means = self.dither_gains(dither, results)
        products = correlation_products(dither, results, self.means, self.depth)
        accumulators = accumulate(self.accumulators, products)
        updated, self.accumulators = coefficient_step(coefficients, accumulators, shift)
        self.previous_profile = profile
        return updated
