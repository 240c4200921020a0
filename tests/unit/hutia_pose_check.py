import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import hutia_model as m

STOP_GRACE = 200          # cycles a row may still take after stop rises

errors = []


def error(text):
    errors.append(text)
    if len(errors) <= 20:
        print("ERROR " + text)


# LOCAL TIME
# The prescaler restarts with every sample and counts with the tick setting
# in force in each cycle, as the unit does.
class LocalTime:
    def __init__(self):
        self.cycle = 0
        self.prescaler = 0
        self.time = 0
        self.tick_cycles = 1000

    def restart(self, cycle, time):
        self.cycle, self.prescaler, self.time = cycle, 0, time

    def advance(self, cycle):
        n = cycle - self.cycle
        if n <= 0:
            return self.time
        period = max(self.tick_cycles, 1)
        prescaler = self.prescaler
        if prescaler + 1 >= period:
            self.time += 1
            prescaler = 0
            n -= 1
        total = prescaler + n
        self.cycle = cycle
        self.prescaler = total % period
        self.time = (self.time + total // period) & 0xFFFF
        return self.time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("events")
    args = parser.parse_args()

    pose = m.Pose()
    local = LocalTime()
    cfg = None
    frame = None
    frame_count = 0
    last_accept = None
    reset_release = 0
    stop_value, stop_since = 0, 0
    finished = False
    seen = dict(frames=0, samples=0, luma=0, chroma=0, interpolated=0, miss=0,
                timeout=0, empty_history=0, k_saturated=0, ts_wrapped=0)

    for line in open(args.events):
        fields = line.split()
        kind, cycle = fields[0], int(fields[1])
        values = [int(x) for x in fields[2:]]

        if kind == "X":
            pose.reset()
            local.restart(cycle, 0)
            frame, frame_count = None, 0
        elif kind == "Y":
            local.restart(cycle, 0)
            reset_release, last_accept = cycle, None
        elif kind == "C":
            local.advance(cycle)
            local.tick_cycles = values[5]
            cfg = m.Config(gyro_gain=values[0], t0=values[1], tline=values[2], margin=values[3],
                           timeout=values[4], tick_cycles=values[5], out_height=values[6])
            pose.gyro_gain = values[0]
        elif kind == "B":
            frame = dict(order=list(m.output_rows(cfg)), position=0, even={}, miss=False,
                         timeout=False, read_error=False, running=True)
        elif kind == "T":
            stop_value, stop_since = values[0], cycle
        elif kind == "E":
            if frame is not None and frame["running"]:
                frame["read_error"] = True
        elif kind == "S":
            if pose.previous_ts is not None:
                dt = (values[3] - pose.previous_ts) & 0xFFFF
                if (pose.gyro_gain * dt) >> 8 > (1 << 23) - 1:
                    seen["k_saturated"] += 1
                if values[3] < pose.previous_ts and dt < 0x8000:
                    seen["ts_wrapped"] += 1
            pose.integrate(tuple(values))
            last_accept = cycle
            local.restart(cycle + 2, values[3])
            seen["samples"] += 1
        elif kind == "R":
            index, chroma, first, last = values[0:4]
            q = tuple(values[4:8])
            if tuple(values[8:12]) != pose.q or values[12] != pose.newest_ts:
                error("cycle %d: status pose %s ts %d, model %s ts %d"
                      % (cycle, tuple(values[8:12]), values[12], pose.q, pose.newest_ts))
            if frame is None or frame["position"] >= len(frame["order"]):
                error("cycle %d: row outside a frame" % cycle)
                continue
            if stop_value and cycle - stop_since > STOP_GRACE:
                error("cycle %d: row while stop has been set since %d" % (cycle, stop_since))
            want_index, want_chroma = frame["order"][frame["position"]]
            want = (want_index, int(want_chroma), int(frame["position"] == 0),
                    int(frame["position"] == len(frame["order"]) - 1))
            frame["position"] += 1
            if (index, chroma, first, last) != want:
                error("cycle %d: row %s, model %s" % (cycle, (index, chroma, first, last), want))
                continue
            if chroma:
                expected = frame["even"][2 * index]
                seen["chroma"] += 1
            else:
                seen["luma"] += 1
                if pose.history and m.released(cfg, index, pose.newest_ts):
                    expected, miss = pose.row_pose(m.row_time(cfg, index))
                    frame["miss"] |= miss
                    seen["miss" if miss else "interpolated"] += 1
                else:
                    # Released by the local time: the row must not have left
                    # before the gyro timed out and the local time passed it.
                    expected = pose.q
                    frame["timeout"] = True
                    seen["timeout"] += 1
                    if not pose.history:
                        seen["empty_history"] += 1
                    quiet = cycle - (reset_release if last_accept is None else last_accept)
                    if quiet < cfg.timeout:
                        error("cycle %d: row %d released by time after %d quiet cycles, timeout %d"
                              % (cycle, index, quiet, cfg.timeout))
                    if not m.released(cfg, index, local.advance(cycle)):
                        error("cycle %d: row %d released by time before the local time passed it"
                              % (cycle, index))
                if index % 2 == 0:
                    frame["even"][index] = expected
            if q != expected:
                error("cycle %d: row %d chroma %d pose %s, model %s" % (cycle, index, chroma, q, expected))
        elif kind == "D":
            if frame is None or frame["position"] != len(frame["order"]):
                error("cycle %d: frame done before all rows" % cycle)
            else:
                frame["running"] = False
        elif kind == "F":
            frame_count = (frame_count + 1) & 0xFFFF
            want = (frame_count, 0, 1, int(frame["miss"]), int(frame["timeout"]), int(frame["read_error"]))
            if tuple(values) != want:
                error("cycle %d: status %s, model %s" % (cycle, tuple(values), want))
            seen["frames"] += 1
            frame = None
        elif kind == "Z":
            finished = True
        else:
            error("unknown event line: " + line.strip())

    print("pose check: " + ", ".join("%s %d" % item for item in seen.items()) + ", errors %d" % len(errors))
    if not finished:
        error("event log has no end line")
    missing = [name for name, value in seen.items() if value == 0]
    if missing:
        error("not covered: " + " ".join(missing))
    if errors:
        print("UNIT FAIL")
        sys.exit(1)
    print("UNIT PASS")


if __name__ == "__main__":
    main()
