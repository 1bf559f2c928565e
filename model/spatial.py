"""Bit-exact model of the spatial units: luma window, highlight mask and video timing."""

import numpy as np

DEFAULT_LINE_PERIOD = 3889
POST_RESET_CLOCKS = 1024
MAX_LINE_PERIOD = 4095

# Clocks after the last synthetic pixel during which a new frame is still refused
FRAME_GUARD = 64

# 65536 / 9, rounded up, as the mean reciprocal
MEAN_RECIPROCAL = 7282

# Quotient bits of the guided filter coefficient a (u0.8)
COEFFICIENT_BITS = 8

# Clocks from the reset pin falling until the output flags are cleared
RESET_LAG = 3


def scaled_epsilon(epsilon):
    """81 * epsilon rounded up to a multiple of 32, with epsilon clamped to at least 1."""
    epsilon = max(1, int(epsilon) & 0xFFFF)
    return ((81 * epsilon + 31) >> 5) << 5


def restoring_divide(num, den, bits=COEFFICIENT_BITS):
    """floor(2**bits * num / den) for 0 <= num <= den, as the pipelined divider computes it."""
    remainder = np.asarray(num, dtype=np.int64).copy()
    den = np.asarray(den, dtype=np.int64)
    quotient = np.zeros_like(remainder)
    for _ in range(bits):
        doubled = remainder << 1
        trial = doubled - den
        bit = trial >= 0
        remainder = np.where(bit, trial, doubled)
        quotient = (quotient << 1) | bit.astype(np.int64)
    return quotient


def window_sums(y12):
    """Sum, sum of squares and maximum over the 3x3 window with replicated borders."""
    luma = np.asarray(y12, dtype=np.int64)
    padded = np.pad(luma, 1, mode="edge")
    height, width = luma.shape
    total = np.zeros_like(luma)
    squares = np.zeros_like(luma)
    largest = np.zeros_like(luma)
    for dy in range(3):
        for dx in range(3):
            tap = padded[dy:dy + height, dx:dx + width]
            total += tap
            squares += tap * tap
            largest = np.maximum(largest, tap)
    return total, squares, largest


def highlight_mask(y12, epsilon, knee, strength):
    """Return (center Y12, mask8) for every pixel of a frame of Y12 values.

    The variance is kept scaled by 81 (n = 9 * sum of squares - sum^2), so no division
    by 9 is needed. The numerator n / 32 and denominator (n + 81 epsilon rounded up) / 32
    fit 24 bits, and a = 256 n / (n + 81 epsilon) comes from an 8-step restoring divider.
    """
    luma = np.asarray(y12, dtype=np.int64)
    total, squares, largest = window_sums(luma)

    # Scaled variance and coefficient a
    nine_squares = (squares << 3) + squares
    total_squared = total * total
    numerator = (nine_squares - total_squared) >> 5
    denominator = (nine_squares + scaled_epsilon(epsilon) - total_squared) >> 5
    coefficient = restoring_divide(numerator, denominator)

    # Guided output q = (a * I + (256 - a) * mean) >> 8
    mean = (total * MEAN_RECIPROCAL) >> 16
    difference = luma - mean
    filtered = mean + ((coefficient * difference) >> 8)

    # Mask from the filtered value and the local maximum
    knee = int(knee) & 0xFFF
    strength = int(strength) & 0xFF
    excess = np.maximum(0, ((filtered + largest) >> 1) - knee)
    mask = np.minimum(255, (excess * strength) >> 8)
    return luma.copy(), mask


# Frame states of the input timing
IDLE, ACTIVE, ENDING, SYNTH = range(4)


def video_timing(valid, sol, sof, rst_n=None, depth=0, reset_lag=RESET_LAG):
    """Input acceptance and output timing, one entry per pixel clock at the pins.

    Inputs are the vi_valid, vi_sol, vi_sof (and pix_rst_n) values seen at the pins in
    each clock. depth is the post-line depth D from the vi_* pins to the point where the
    output is observed. Returns a dict of numpy arrays and event lists:
      accepted, in_frame, in_x, in_y     per input clock (frame index -1 if refused)
      valid, sol, sof, frame, x, y       per output clock (len(valid) + depth entries)
      sof_accepted, in_frame_done        input clocks of those events
      out_frame_done                     output clock of the last pixel of each frame
      line_period                        measured period after each input clock
    """
    valid = np.asarray(valid, dtype=bool)
    sol = np.asarray(sol, dtype=bool)
    sof = np.asarray(sof, dtype=bool)
    clocks = len(valid)
    if rst_n is None:
        rst_n = np.ones(clocks, dtype=bool)
    rst_n = np.asarray(rst_n, dtype=bool)

    accepted = np.zeros(clocks, dtype=bool)
    in_frame = np.full(clocks, -1, dtype=np.int64)
    in_x = np.zeros(clocks, dtype=np.int64)
    in_y = np.zeros(clocks, dtype=np.int64)
    periods = np.zeros(clocks, dtype=np.int64)

    # Window stream, one entry per input clock
    window_valid = np.zeros(clocks, dtype=bool)
    window_sol = np.zeros(clocks, dtype=bool)
    window_sof = np.zeros(clocks, dtype=bool)
    window_frame = np.full(clocks, -1, dtype=np.int64)
    window_x = np.zeros(clocks, dtype=np.int64)
    window_y = np.zeros(clocks, dtype=np.int64)
    window_last = np.zeros(clocks, dtype=bool)

    sof_accepted = []
    in_frame_done = []

    frame = -1
    state = IDLE
    reset_count = 0
    period = DEFAULT_LINE_PERIOD
    timer = 0
    in_line = False
    x = 0
    y = 0
    width = 0
    synth_count = 0

    for t in range(clocks):
        if not rst_n[t]:
            state = IDLE
            reset_count = 0
            period = DEFAULT_LINE_PERIOD
            in_line = False
            periods[t] = period
            continue

        window_open = reset_count < POST_RESET_CLOCKS
        reset_count = min(reset_count + 1, POST_RESET_CLOCKS)

        start_sol = valid[t] and sol[t]
        sof_ok = start_sol and sof[t] and state == IDLE and not window_open
        line_ok = start_sol and not sof[t] and state == ACTIVE
        start = sof_ok or line_ok
        take = valid[t] and (start or (in_line and not sol[t]))

        # Line timer: expiry one period after the last accepted sol. Line 1 is awaited
        # for the default period, so a line period above it is not measured.
        expired = False
        if state in (ACTIVE, ENDING) and not line_ok:
            limit = DEFAULT_LINE_PERIOD if y == 0 else period
            expired = timer == limit

        if sof_ok:
            frame += 1
            y = 0
            sof_accepted.append(t)
        elif line_ok:
            if y == 0:
                period = timer
            y += 1
        x = 0 if start else (x + 1 if take else x)

        if take:
            accepted[t] = True
            in_frame[t] = frame
            in_x[t] = x
            in_y[t] = y
            width = x + 1
            window_valid[t] = True
            window_sol[t] = start
            window_frame[t] = frame
            window_x[t] = x
            window_y[t] = y - 1
            window_sof[t] = start and y == 1
            if y == 0:
                window_valid[t] = False
                window_sol[t] = False

        if expired:
            in_frame_done.append(t)
            state = SYNTH
            synth_count = 0
        elif state == ACTIVE and start_sol and sof[t]:
            state = ENDING
        elif sof_ok:
            state = ACTIVE

        if state == SYNTH:
            if synth_count < width:
                window_valid[t] = True
                window_sol[t] = synth_count == 0
                window_sof[t] = synth_count == 0 and y == 0
                window_frame[t] = frame
                window_x[t] = synth_count
                window_y[t] = y
                window_last[t] = synth_count == width - 1
            if synth_count == width + FRAME_GUARD - 1:
                state = IDLE
            synth_count += 1

        timer = 1 if start else min(timer + 1, MAX_LINE_PERIOD + 1)
        in_line = take
        periods[t] = period

    # Output at the end of the post-line depth, cut by a reset on the way
    total = clocks + depth
    out_valid = np.zeros(total, dtype=bool)
    out_sol = np.zeros(total, dtype=bool)
    out_sof = np.zeros(total, dtype=bool)
    out_frame = np.full(total, -1, dtype=np.int64)
    out_x = np.zeros(total, dtype=np.int64)
    out_y = np.zeros(total, dtype=np.int64)
    out_frame_done = []
    low = np.concatenate([~rst_n, np.zeros(depth + 1, dtype=bool)]).astype(np.int64)
    low_before = np.concatenate([[0], np.cumsum(low)])
    for t in np.nonzero(window_valid)[0]:
        first = t + 1
        last = t + depth - reset_lag
        if last >= first and low_before[last + 1] - low_before[first] > 0:
            continue
        o = t + depth
        out_valid[o] = True
        out_sol[o] = window_sol[t]
        out_sof[o] = window_sof[t]
        out_frame[o] = window_frame[t]
        out_x[o] = window_x[t]
        out_y[o] = window_y[t]
        if window_last[t]:
            out_frame_done.append(o)

    return {
        "accepted": accepted, "in_frame": in_frame, "in_x": in_x, "in_y": in_y,
        "line_period": periods,
        "valid": out_valid, "sol": out_sol, "sof": out_sof,
        "frame": out_frame, "x": out_x, "y": out_y,
        "sof_accepted": sof_accepted, "in_frame_done": in_frame_done,
        "out_frame_done": out_frame_done,
    }


def collect_frames(timing, values):
    """Arrange the accepted input values into one array per frame (height x width)."""
    values = np.asarray(values)
    frames = []
    for index in range(int(timing["in_frame"].max()) + 1):
        taken = timing["in_frame"] == index
        height = int(timing["in_y"][taken].max()) + 1
        width = int(timing["in_x"][taken].max()) + 1
        image = np.zeros((height, width) + values.shape[1:], dtype=values.dtype)
        image[timing["in_y"][taken], timing["in_x"][taken]] = values[taken]
        frames.append(image)
    return frames
