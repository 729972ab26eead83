import argparse
import collections
import os
import sys

INSTANCES = 64
GRID = 32
LAST_CELL = GRID - 2
WORDS = 256

# TABLE CODES
COMPRESSOR_BANKS = (0x00, 0x01, 0x02, 0x03)
TURBINE_BANKS = (0x04, 0x05, 0x06, 0x07)
SURGE_CHOKE = 0x08
EXPONENT = 0x09
FLOW_FUNCTION = (0x10, 0x11, 0x12)
STATE_LOW = 0x20
STATE_HIGH = 0x21
MAX_STAGES = 3

# RING LAYOUT
CONFIG_FIELDS = (
    ("gain", 0, 16, 0x2000),
    ("tol", 16, 16, 0x0004),
    ("c_speed", 32, 16, 0x8000),
    ("c_flow", 48, 16, 0x8000),
    ("inv_pamb", 64, 16, 0x4000),
    ("k_shaft", 80, 16, 0x0100),
    ("k_boost", 96, 16, 0x0200),
    ("k_exhaust", 112, 16, 0x0200),
    ("pass_cap", 128, 4, 4),
    ("bist_run", 132, 1, 0),
)


class Config:

    def __init__(self, **fields):
        for name, _, width, default in CONFIG_FIELDS:
            value = fields.pop(name, default)
            if not 0 <= value < (1 << width):
                raise ValueError("%s out of range: %r" % (name, value))
            setattr(self, name, value)
        if fields:
            raise ValueError("unknown fields: %s" % ", ".join(sorted(fields)))

    def ring_word(self):
        word = 0
        for name, low, _, _ in CONFIG_FIELDS:
            word |= getattr(self, name) << low
        return word

    @classmethod
    def from_ring_word(cls, word):
        fields = {}
        for name, low, width, _ in CONFIG_FIELDS:
            fields[name] = (word >> low) & ((1 << width) - 1)
        return cls(**fields)

    def effective_pass_cap(self):
        return max(self.pass_cap, 1)


# LIMITS

def sat(value, hits=None, name=None):
    if value < 0:
        if hits is not None:
            hits[name + " low"] += 1
        return 0
    if value > 65535:
        if hits is not None:
            hits[name + " high"] += 1
        return 65535
    return value


def clamp(value, low, high, hits=None, name=None):
    if value < low:
        if hits is not None:
            hits[name + " low"] += 1
        return low
    if value > high:
        if hits is not None:
            hits[name + " high"] += 1
        return high
    return value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def high_half(word):
    return (word >> 16) & 0xFFFF


def low_half(word):
    return word & 0xFFFF


# MEMORY IMAGE

class Memories:
    """Contents of every macro the host loads, plus the state bank read by the next step."""

    def __init__(self, stages=2):
        if not 1 <= stages <= MAX_STAGES:
            raise ValueError("stages must be 1 to %d" % MAX_STAGES)
        self.stages = stages
        self.tables = {}
        for code in COMPRESSOR_BANKS + TURBINE_BANKS + (SURGE_CHOKE, EXPONENT):
            self.tables[code] = [0] * WORDS
        for code in FLOW_FUNCTION[:stages]:
            self.tables[code] = [0] * WORDS
        self.state = [0] * WORDS

    def write(self, table, address, data):
        if not (0 <= table < 256 and 0 <= address < 256 and 0 <= data < (1 << 32)):
            raise ValueError("map-load field out of range")
        if table == STATE_LOW:
            self.state[address] = (self.state[address] & ~0xFFFFFFFF) | data
        elif table == STATE_HIGH:
            self.state[address] = (self.state[address] & 0xFFFFFFFF) | (data << 32)
        elif table in self.tables:
            self.tables[table][address] = data

    def load_word(self, word):
        self.write((word >> 40) & 0xFF, (word >> 32) & 0xFF, word & 0xFFFFFFFF)

    def map_load_words(self):
        """Every table this image holds and the 128 state words, as 48-bit map-load words."""
        words = []
        for code in sorted(self.tables):
            words.extend(load_word(code, address, data) for address, data in enumerate(self.tables[code]))
        for address in range(2 * INSTANCES):
            words.append(load_word(STATE_LOW, address, self.state[address] & 0xFFFFFFFF))
            words.append(load_word(STATE_HIGH, address, self.state[address] >> 32))
        return words

    def set_grid_point(self, banks, i, j, flow, second):
        bank, address = grid_location(i, j)
        self.tables[banks[bank]][address] = pack32(flow, second)

    def grid_point(self, banks, i, j):
        bank, address = grid_location(i, j)
        return self.tables[banks[bank]][address]


def grid_location(i, j):
    return 2 * (i % 2) + (j % 2), 16 * (i // 2) + j // 2


def load_word(table, address, data):
    return (table << 40) | (address << 32) | data


def pack32(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def pack64(a, b, c, d):
    return (a << 48) | (b << 32) | (c << 16) | d


def unpack64(word):
    return (word >> 48) & 0xFFFF, (word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF, word & 0xFFFF


def result_word(instance, passes, capped, speed, boost, intake):
    return (instance << 58) | (passes << 54) | (int(capped) << 53) | (speed << 32) | (boost << 16) | intake


# FRONT END

def front_end(word0, word1, actuator, config, hits=None):
    n, pb, pe, pi = unpack64(word0)
    ipb = word1 >> 48
    thr, keng, wg, fuel = unpack64(actuator)
    f = {}

    f["nc"] = sat((n * config.c_speed) >> 15, hits, "nc")
    f["prc"] = sat((pb * config.inv_pamb) >> 14, hits, "prc")
    f["prt"] = sat((pe * config.inv_pamb) >> 14, hits, "prt")

    f["cx"] = min(f["nc"] >> 10, LAST_CELL)
    if hits is not None and f["nc"] >> 10 > LAST_CELL:
        hits["cx high"] += 1
    f["fx"] = clamp(f["nc"] - 1024 * f["cx"], -8192, 8191, hits, "fx")
    uc = f["prc"] - 4096
    f["cyc"] = clamp(uc >> 10, 0, LAST_CELL, hits, "cyc")
    f["fyc"] = clamp(uc - 1024 * f["cyc"], -8192, 8191, hits, "fyc")
    ut = f["prt"] - 4096
    f["cyt"] = clamp(ut >> 10, 0, LAST_CELL, hits, "cyt")
    f["fyt"] = clamp(ut - 1024 * f["cyt"], -8192, 8191, hits, "fyt")

    f["asc"] = f["nc"] >> 8
    f["apc"] = clamp((f["prc"] - 4096) >> 6, 0, 255, hits, "apc")
    f["apt"] = clamp((f["prt"] - 4096) >> 6, 0, 255, hits, "apt")

    f["a"] = max(32768 - ((config.gain * keng) >> 15), 0)
    if hits is not None and 32768 - ((config.gain * keng) >> 15) < 0:
        hits["a low"] += 1
    f["k"] = (thr * pb) >> 16
    f["b"] = sat((config.gain * f["k"]) >> 15, hits, "b")
    return f


# MAP LOOKUP

def interpolate(corners, fx, fy, hits=None, name=None):
    g00, g10, g01, g11 = corners
    gx0 = sat(g00 + (((g10 - g00) * fx) >> 10), hits, name)
    gx1 = sat(g01 + (((g11 - g01) * fx) >> 10), hits, name)
    return sat(gx0 + (((gx1 - gx0) * fy) >> 10), hits, name)


def map_lookup(memories, banks, cx, cy, fx, fy, hits=None, names=("flow", "second")):
    words = [memories.grid_point(banks, cx + dx, cy + dy) for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1))]
    flow = interpolate([high_half(w) for w in words], fx, fy, hits, names[0])
    second = interpolate([low_half(w) for w in words], fx, fy, hits, names[1])
    return flow, second


def surge_choke(wm, ws, wch, hits=None):
    if wm < ws:
        if hits is not None:
            hits["surge branch"] += 1
        return ws - ((ws - wm) >> 1)
    if wm > wch:
        if hits is not None:
            hits["choke branch"] += 1
        return wch + ((wm - wch) >> 3)
    return wm


# SOLVE STAGE

def solve_stage(table, p, ipb, a, b, tol, hits=None):
    r = (p * ipb) >> 10
    if r > 65535:
        if hits is not None:
            hits["r high"] += 1
        r = 65535
    ap = (a * p) >> 15
    word = table[r >> 8]
    psi = high_half(word)
    slope = signed16(word)
    ps = sat(psi + (((r & 255) * slope) >> 8), hits, "ps")
    bp = (b * ps) >> 16
    pn = sat(ap + bp, hits, "pn")
    return pn, ps, abs(pn - p) <= tol, r


def solve_pass(memories, p, ipb, a, b, tol, hits=None, trace=None):
    ps = 0
    converged = False
    for stage in range(memories.stages):
        if converged:
            continue
        table = memories.tables[FLOW_FUNCTION[stage]]
        before = p
        p, ps, converged, r = solve_stage(table, p, ipb, a, b, tol, hits)
        if trace is not None:
            trace.append({"stage": stage + 1, "p": before, "r": r, "ps": ps, "pn": p, "conv": converged})
    return p, ps, converged


# INTEGRATION

def integrate(word0, word1, actuator, config, memories, front, p, ps, wcc, wtm, iec, et, hits=None):
    n, pb, pe, _ = unpack64(word0)
    ipb = word1 >> 48
    thr, keng, wg, fuel = unpack64(actuator)
    exponent = memories.tables[EXPONENT]
    v = {}

    v["wc"] = sat((wcc * config.c_flow) >> 15, hits, "wc")
    v["wtf"] = sat((wtm * config.c_flow) >> 15, hits, "wtf")
    v["wt"] = (v["wtf"] * (65535 - wg)) >> 16
    v["wthr"] = (front["k"] * ps) >> 16
    v["weng"] = (keng * p) >> 15
    if hits is not None and v["weng"] > 65535:
        hits["weng over 16 bits"] += 1
    v["pic"] = high_half(exponent[front["apc"]])
    v["pit"] = low_half(exponent[front["apt"]])
    v["pc"] = sat((((v["wc"] * v["pic"]) >> 16) * iec) >> 14, hits, "pc")
    v["pt"] = (((v["wt"] * v["pit"]) >> 16) * et) >> 16

    v["n"] = sat(n + (((v["pt"] - v["pc"]) * config.k_shaft) >> 16), hits, "n'")
    v["pb"] = sat(pb + (((v["wc"] - v["wthr"]) * config.k_boost) >> 16), hits, "pb'")
    v["pe"] = sat(pe + (((v["weng"] + fuel - v["wt"]) * config.k_exhaust) >> 16), hits, "pe'")
    t = (v["pb"] * ipb) >> 12
    if t > 32767:
        if hits is not None:
            hits["t high"] += 1
        t = 32767
    v["t"] = t
    v["ipb"] = sat((ipb * (32768 - t)) >> 14, hits, "ipb'")
    v["pi"] = p
    return v


# ONE INSTANCE

Completion = collections.namedtuple("Completion", "instance passes capped word0 word1 result trace")


def step_instance(instance, word0, word1, actuator, config, memories, hits=None, keep_trace=False):
    front = front_end(word0, word1, actuator, config, hits)
    ipb = word1 >> 48
    pi = word0 & 0xFFFF
    trace = {"front": front, "solve": []} if keep_trace else None

    wm, iec = map_lookup(memories, COMPRESSOR_BANKS, front["cx"], front["cyc"], front["fx"], front["fyc"],
                         hits, ("compressor flow", "compressor 1/efficiency"))
    sc = memories.tables[SURGE_CHOKE][front["asc"]]
    wcc = surge_choke(wm, high_half(sc), low_half(sc), hits)
    wtm, et = map_lookup(memories, TURBINE_BANKS, front["cx"], front["cyt"], front["fx"], front["fyt"],
                         hits, ("turbine flow", "turbine efficiency"))

    # The front end and lookups are formed once, because a recirculation re-reads
    # the same state and actuator words and so gets the same values.
    cap = config.effective_pass_cap()
    p = pi
    passes = 1
    while True:
        stages = [] if keep_trace else None
        p, ps, converged = solve_pass(memories, p, ipb, front["a"], front["b"], config.tol, hits, stages)
        if keep_trace:
            trace["solve"].append(stages)
        if converged or passes >= cap:
            break
        passes += 1
    capped = not converged
    if hits is not None:
        hits["passes %d" % passes] += 1
        if capped:
            hits["capped"] += 1

    v = integrate(word0, word1, actuator, config, memories, front, p, ps, wcc, wtm, iec, et, hits)
    if keep_trace:
        trace["maps"] = {"wm": wm, "iec": iec, "ws": high_half(sc), "wch": low_half(sc), "wcc": wcc,
                         "wtm": wtm, "et": et}
        trace["integrate"] = v
    new0 = pack64(v["n"], v["pb"], v["pe"], v["pi"])
    new1 = pack64(v["ipb"], v["wc"], v["wt"], v["wthr"])
    result = result_word(instance, passes, capped, v["n"], v["pb"], v["pi"])
    return Completion(instance, passes, capped, new0, new1, result, trace)


# ONE STEP

def step(memories, config, actuators, hits=None):
    """Runs all instances on the state bank read by this step and leaves the written state in its place."""
    if len(actuators) != INSTANCES:
        raise ValueError("a step takes %d actuator words" % INSTANCES)
    completions = []
    new_state = list(memories.state)
    for instance in range(INSTANCES):
        word0 = memories.state[2 * instance]
        word1 = memories.state[2 * instance + 1]
        done = step_instance(instance, word0, word1, actuators[instance], config, memories, hits)
        new_state[2 * instance] = done.word0
        new_state[2 * instance + 1] = done.word1
        completions.append(done)
    memories.state = new_state
    return completions


def loop_slots(stages):
    return 8 + 4 * stages


def issue_schedule(passes, stages):
    """Slot of every issue with no stall: (slot, instance, pass), recirculations first."""
    loop = loop_slots(stages)
    pending = {}
    issues = []
    slot = 0
    following = 0
    while following < len(passes) or pending:
        if slot in pending:
            instance, number = pending.pop(slot)
        elif following < len(passes):
            instance, number = following, 1
            following += 1
        else:
            slot += 1
            continue
        issues.append((slot, instance, number))
        if number < passes[instance]:
            pending[slot + loop] = (instance, number + 1)
        slot += 1
    return issues


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def run_case(folder, stages=2, trace_step=None, trace_instance=None):
    config = Config.from_ring_word(read_hex(os.path.join(folder, "config.hex"))[0])
    load = read_hex(os.path.join(folder, "load.hex"))
    if load[0] != len(load) - 1:
        raise ValueError("load.hex count %d does not match %d words" % (load[0], len(load) - 1))
    memories = Memories(stages)
    for word in load[1:]:
        memories.load_word(word)
    actuators = read_hex(os.path.join(folder, "act.hex"))
    expected = read_hex(os.path.join(folder, "res.hex"))
    if len(actuators) % INSTANCES or len(expected) != len(actuators):
        raise ValueError("act.hex and res.hex must hold 64 words a step")

    mismatches = 0
    for number in range(len(actuators) // INSTANCES):
        words = actuators[number * INSTANCES:(number + 1) * INSTANCES]
        if number == trace_step:
            instance = trace_instance
            done = step_instance(instance, memories.state[2 * instance], memories.state[2 * instance + 1],
                                 words[instance], config, memories, keep_trace=True)
            print_trace(done)
        completions = step(memories, config, words)
        for done in completions:
            want = expected[number * INSTANCES + done.instance]
            if done.result != want:
                mismatches += 1
                print("step %d instance %d: model %016x, res.hex %016x"
                      % (number, done.instance, done.result, want))
    return mismatches


def print_trace(done):
    trace = done.trace
    print("front end: " + " ".join("%s=%d" % item for item in trace["front"].items()))
    print("maps: " + " ".join("%s=%d" % item for item in trace["maps"].items()))
    for number, stages in enumerate(trace["solve"], 1):
        for record in stages:
            print("pass %d stage %d: p=%d r=%d ps=%d pn=%d conv=%d" % (number, record["stage"], record["p"],
                                                                     record["r"], record["ps"], record["pn"],
                                                                     record["conv"]))
    print("integrate: " + " ".join("%s=%d" % item for item in trace["integrate"].items()))
    print("result %016x passes %d capped %d" % (done.result, done.passes, done.capped))


def main():
    parser = argparse.ArgumentParser(description="Check a case folder against the model.")
    parser.add_argument("folder")
    parser.add_argument("--stages", type=int, default=2)
    parser.add_argument("--step", type=int, help="print the intermediates of one instance in this step")
    parser.add_argument("--instance", type=int, default=0)
    arguments = parser.parse_args()
    mismatches = run_case(arguments.folder, arguments.stages, arguments.step, arguments.instance)
    print("%s: %d mismatches" % (arguments.folder, mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
