"""Bit-accurate frame-level reference model of vdisp."""

import argparse
import sys
from dataclasses import dataclass

ROWS = 960
COLUMNS = 1280
ROW_GROUPS = 120
COLUMN_GROUPS = 128
BINS = 64
SLOPES = 24
COUNT_MAX = 255
NONE_CODE = 255
PACKET_WORDS = 355
INTERFACE_VERSION = 0x02

# ERROR bit positions
COL_OVERFLOW = 1 << 0
ROW_OVERFLOW = 1 << 1
SHORT_LINE = 1 << 2
SHORT_FRAME = 1 << 3
SATURATED = 1 << 4
NO_LINE = 1 << 5
STATUS_FLAGS = COL_OVERFLOW | SHORT_LINE | SATURATED | NO_LINE

# backpointers
STAY = 0
FROM_BELOW = 1
FROM_ABOVE = 2


@dataclass
class Config:
    enable: int = 1
    conf_min: int = 0
    vote_min: int = 8
    line_min: int = 256
    move_cost: int = 16
    prior_weight: int = 2
    obst_min: int = 32

    def registers(self):
        # Fields keep only the bits their registers hold.
        return Config(
            enable=self.enable & 0x1,
            conf_min=self.conf_min & 0xFF,
            vote_min=self.vote_min & 0xFF,
            line_min=self.line_min & 0xFFFF,
            move_cost=self.move_cost & 0xFF,
            prior_weight=self.prior_weight & 0xF,
            obst_min=self.obst_min & 0xFF,
        )


def info(vote_lanes):
    return INTERFACE_VERSION << 8 | (vote_lanes & 0xF)


def bin_table(conf_min):
    # Disparity bin of every tdata value, or -1 when the beat is not counted.
    # Bin 0 (disparity 0 or 1) is never counted.
    table = [-1] * 65536
    for tdata in range(65536):
        if not tdata & 0x80 and (tdata >> 8) >= conf_min and (tdata & 0x7F) >= 2:
            table[tdata] = (tdata & 0x7F) >> 1
    return table


def count_frame(beats, cfg):
    cfg = cfg.registers()
    table = bin_table(cfg.conf_min)
    column_base = [(column // 10) * BINS for column in range(COLUMNS)]
    v_flat = [0] * (ROW_GROUPS * BINS)
    u_flat = [0] * (COLUMN_GROUPS * BINS)
    flags = 0
    started = False
    row = 0
    column = 0
    row_base = 0

    for tdata, tuser, tlast in beats:
        if tuser:
            # A second start of frame ends this one, early or not.
            if started:
                if row < ROWS:
                    flags |= SHORT_FRAME
                break
            started = True
            row = 0
            column = 0
            row_base = 0
        elif not started:
            continue

        if row >= ROWS:
            flags |= ROW_OVERFLOW
            continue

        if column >= COLUMNS:
            flags |= COL_OVERFLOW
        else:
            bin_index = table[tdata & 0xFFFF]
            if bin_index >= 0:
                v_index = row_base + bin_index
                u_index = column_base[column] + bin_index
                if v_flat[v_index] < COUNT_MAX:
                    v_flat[v_index] += 1
                else:
                    flags |= SATURATED
                if u_flat[u_index] < COUNT_MAX:
                    u_flat[u_index] += 1
                else:
                    flags |= SATURATED

        if tlast:
            if column < COLUMNS - 1:
                flags |= SHORT_LINE
            row += 1
            column = 0
            row_base = (row >> 3) * BINS
        else:
            column += 1

    complete = started and row >= ROWS
    v_hist = [v_flat[r * BINS:(r + 1) * BINS] for r in range(ROW_GROUPS)]
    u_hist = [u_flat[c * BINS:(c + 1) * BINS] for c in range(COLUMN_GROUPS)]
    return v_hist, u_hist, flags, complete


def offset(slope, row_group):
    return (slope * (ROW_GROUPS - 1 - row_group) + 8) >> 4


def hough(v_hist, cfg):
    cfg = cfg.registers()
    best_slope, best_icpt, best_votes = 0, 0, 0

    for slope in range(SLOPES):
        counters = [0] * BINS
        for row_group in range(ROW_GROUPS):
            shift = offset(slope, row_group)
            if shift >= BINS:
                continue
            row = v_hist[row_group]
            for d in range(BINS - shift):
                if row[d] >= cfg.vote_min:
                    counters[d + shift] += row[d]

        # lowest intercept on a tie, lowest slope across slopes
        votes = max(counters)
        if votes > best_votes:
            best_slope, best_icpt, best_votes = slope, counters.index(votes), votes

    no_line = best_votes < cfg.line_min
    return best_slope, best_icpt, best_votes, no_line


def line_bin(slope, icpt, row_group):
    return icpt - offset(slope, row_group)


def data_cost(count, state, line, no_line, cfg):
    distance = 0 if no_line else min(abs(state - line), BINS - 1)
    return COUNT_MAX - count + cfg.prior_weight * distance


def dp(v_hist, slope, icpt, no_line, cfg):
    cfg = cfg.registers()
    move = cfg.move_cost

    line = line_bin(slope, icpt, 0)
    cost = [data_cost(v_hist[0][s], s, line, no_line, cfg) for s in range(BINS)]
    bp = [[STAY] * BINS]

    for row_group in range(1, ROW_GROUPS):
        line = line_bin(slope, icpt, row_group)
        row = v_hist[row_group]
        new_cost = [0] * BINS
        pointers = [STAY] * BINS
        for s in range(BINS):
            best = cost[s]
            pointer = STAY
            if s >= 1 and cost[s - 1] + move < best:
                best = cost[s - 1] + move
                pointer = FROM_BELOW
            if s <= BINS - 2 and cost[s + 1] + move < best:
                best = cost[s + 1] + move
                pointer = FROM_ABOVE
            new_cost[s] = data_cost(row[s], s, line, no_line, cfg) + best
            pointers[s] = pointer
        cost = new_cost
        bp.append(pointers)

    # traceback from the lowest state of least cost
    state = cost.index(min(cost))
    profile = [0] * ROW_GROUPS
    profile[ROW_GROUPS - 1] = state
    for row_group in range(ROW_GROUPS - 1, 0, -1):
        pointer = bp[row_group][state]
        if pointer == FROM_BELOW:
            state -= 1
        elif pointer == FROM_ABOVE:
            state += 1
        profile[row_group - 1] = state
    return profile, bp


def boundary_table(profile):
    table = []
    for d in range(BINS):
        reached = [r for r in range(ROW_GROUPS) if profile[r] >= d]
        table.append(reached[0] if reached else ROW_GROUPS - 1)
    return table


def colscan(u_hist, profile, cfg):
    cfg = cfg.registers()
    road = [80 * profile.count(d) for d in range(BINS)]
    table = boundary_table(profile)
    mask = []
    nearest = []
    boundary = []

    for c in range(COLUMN_GROUPS):
        # A bin whose expected count reaches 255 is never flagged, because
        # saturation would hide any excess over the road.
        flagged = [
            road[d] + cfg.obst_min < COUNT_MAX
            and u_hist[c][d] > road[d] + cfg.obst_min
            for d in range(BINS)
        ]
        mask.append(flagged)
        if any(flagged):
            nearest_bin = max(d for d in range(BINS) if flagged[d])
            nearest.append(nearest_bin)
            boundary.append(table[nearest_bin])
        else:
            nearest.append(NONE_CODE)
            boundary.append(NONE_CODE)
    return mask, nearest, boundary


def packet(frame_number, flags, v_hist, u_hist, line, profile, mask, nearest, boundary):
    slope, icpt, votes, no_line = line
    status = flags & STATUS_FLAGS & ~NO_LINE
    if no_line:
        status |= NO_LINE

    words = [
        frame_number & 0xFFFFFFFF,
        status,
        sum(map(sum, v_hist)),
        sum(map(sum, u_hist)),
        (slope & 0x1F) | (icpt & 0x3F) << 8 | (votes & 0xFFFF) << 16,
    ]

    # profile, four row groups a word
    for i in range(ROW_GROUPS // 4):
        word = 0
        for j in range(4):
            word |= (profile[4 * i + j] & 0xFF) << (8 * j)
        words.append(word)

    # column words, two column groups a word
    for i in range(COLUMN_GROUPS // 2):
        word = 0
        for half in range(2):
            c = 2 * i + half
            word |= ((boundary[c] & 0xFF) | (nearest[c] & 0xFF) << 8) << (16 * half)
        words.append(word)

    # obstacle mask, two words a column group
    for c in range(COLUMN_GROUPS):
        for h in range(2):
            word = 0
            for k in range(32):
                if mask[c][32 * h + k]:
                    word |= 1 << k
            words.append(word)

    assert len(words) == PACKET_WORDS
    return words


def process_frame(beats, cfg, frame_number):
    cfg = cfg.registers()
    if not cfg.enable:
        return None, 0

    v_hist, u_hist, flags, complete = count_frame(beats, cfg)
    if not complete:
        return None, flags

    slope, icpt, votes, no_line = hough(v_hist, cfg)
    if no_line:
        flags |= NO_LINE
    profile, _ = dp(v_hist, slope, icpt, no_line, cfg)
    mask, nearest, boundary = colscan(u_hist, profile, cfg)
    words = packet(frame_number, flags, v_hist, u_hist, (slope, icpt, votes, no_line),
                   profile, mask, nearest, boundary)
    return words, flags


def read_beats(path):
    # One beat a line: tdata in hex, then tuser and tlast as 0 or 1.
    beats = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if len(fields) != 3 or fields[1] not in ("0", "1") or fields[2] not in ("0", "1"):
                    raise ValueError
                tdata = int(fields[0], 16)
                if not 0 <= tdata <= 0xFFFF:
                    raise ValueError
            except ValueError:
                raise SystemExit(f"{path}:{number}: cannot parse beat: {text.rstrip()}")
            beats.append((tdata, int(fields[1]), int(fields[2])))
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(description="vdisp reference model")
    parser.add_argument("beats", help="beat file, one 'tdata tuser tlast' a line")
    parser.add_argument("--frame-number", type=int, default=1)
    for name, default in vars(Config()).items():
        if name != "enable":
            parser.add_argument("--" + name.replace("_", "-"), type=int, default=default)
    args = parser.parse_args(argv)

    cfg = Config(**{name: getattr(args, name) for name in vars(Config()) if name != "enable"})
    words, flags = process_frame(read_beats(args.beats), cfg, args.frame_number)
    if words is None:
        print(f"no packet, flags 0x{flags:02x}", file=sys.stderr)
        return 1
    for word in words:
        print(f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
