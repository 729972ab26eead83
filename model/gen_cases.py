import collections
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mvem_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
STAGES = 2
BAR = 4096
SPEED_SPAN = 1024 * (model.GRID - 1)
GAMMA = 1.4

# MAP SHAPES
COMPRESSOR_FLOW = 12000.0
TURBINE_FLOW = 16000.0


def choke_flow(speed):
    return COMPRESSOR_FLOW * (0.08 + 0.92 * speed)


def surge_rise(speed):
    return 0.25 + 3.0 * speed * speed


def compressor_flow(speed, ratio):
    load = (ratio - 1.0) / surge_rise(speed)
    return choke_flow(speed) * (1.0 - 0.45 * load * load)


def compressor_efficiency(speed, ratio):
    load = (ratio - 1.0) / surge_rise(speed)
    distance = ((speed - 0.6) / 0.45) ** 2 + ((load - 0.6) / 0.7) ** 2
    return max(0.77 - 0.22 * distance, 0.555)


def surge_flow(speed):
    return 0.68 * choke_flow(speed)


def choke_line_flow(speed):
    return (0.78 + 0.2 * speed) * choke_flow(speed)


def turbine_flow(speed, ratio):
    return TURBINE_FLOW * (0.9 + 0.1 * speed) * (1.0 - math.exp(-(ratio - 1.0) / 0.8))


def turbine_efficiency(speed, ratio):
    distance = ((speed - 0.55) / 0.5) ** 2 + ((ratio - 2.2) / 1.6) ** 2
    return 0.6 + 0.15 * max(1.0 - distance, 0.0)


def compressor_term(ratio):
    return ratio ** ((GAMMA - 1.0) / GAMMA) - 1.0


def turbine_term(ratio):
    return 1.0 - ratio ** (-(GAMMA - 1.0) / GAMMA)


CRITICAL_RATIO = (2.0 / (GAMMA + 1.0)) ** (GAMMA / (GAMMA - 1.0))


def orifice(ratio):
    return ratio ** (2.0 / GAMMA) - ratio ** ((GAMMA + 1.0) / GAMMA)


def flow_function(ratio):
    if ratio <= CRITICAL_RATIO:
        return 1.0
    return math.sqrt(max(orifice(ratio), 0.0) / orifice(CRITICAL_RATIO))


def word16(value):
    return min(max(int(round(value)), 0), 65535)


# TABLES

# Each stage scales and rounds its table its own way, so a stage that reads
# another stage's table changes some results while the solve still converges.
FLOW_TABLE_ROUNDING = (
    (65535.0, lambda value: math.floor(value + 0.5)),
    (65503.0, math.floor),
    (65519.0, math.ceil),
)


def flow_table(stage):
    scale, rounding = FLOW_TABLE_ROUNDING[stage]
    psi = [min(int(rounding(scale * flow_function(address / 256.0))), 65535) for address in range(257)]
    return [model.pack32(psi[address], psi[address + 1] - psi[address]) for address in range(256)]


def build_memories():
    memories = model.Memories(model.MAX_STAGES)
    for i in range(model.GRID):
        speed = i / (model.GRID - 1)
        for j in range(model.GRID):
            ratio = 1.0 + j / 4.0
            flow = word16(compressor_flow(speed, ratio))
            inverse = word16(16384.0 / compressor_efficiency(speed, ratio))
            memories.set_grid_point(model.COMPRESSOR_BANKS, i, j, flow, inverse)
            flow = word16(turbine_flow(speed, ratio))
            efficiency = word16(65536.0 * turbine_efficiency(speed, ratio))
            memories.set_grid_point(model.TURBINE_BANKS, i, j, flow, efficiency)
    for address in range(256):
        speed = 256 * address / SPEED_SPAN
        memories.tables[model.SURGE_CHOKE][address] = model.pack32(word16(surge_flow(speed)),
                                                                   word16(choke_line_flow(speed)))
        ratio = 1.0 + address / 64.0
        memories.tables[model.EXPONENT][address] = model.pack32(word16(65536.0 * compressor_term(ratio)),
                                                                word16(65536.0 * turbine_term(ratio)))
    for stage in range(model.MAX_STAGES):
        memories.tables[model.FLOW_FUNCTION[stage]] = flow_table(stage)
    return memories


# INSTANCE DESIGN

def bisect(function, low, high, steps=60):
    for _ in range(steps):
        middle = 0.5 * (low + high)
        if function(low) * function(middle) <= 0.0:
            high = middle
        else:
            low = middle
    return 0.5 * (low + high)


def design_instance(config, pump, ratio, boost, fuel_share):
    """Actuator word and state near the equilibrium for a pumping coefficient, an intake to boost
    ratio, a boost pressure in bar and a fuel share of the engine flow."""
    flow_gain = config.c_flow / 32768.0
    ambient = 16384.0 / config.inv_pamb
    throttle = pump * ratio / flow_function(ratio)
    intake = ratio * boost
    engine_flow = pump * intake * BAR
    compressor_ratio = boost / ambient

    def flow_error(speed):
        return flow_gain * compressor_flow(speed, compressor_ratio) - engine_flow

    speed = bisect(flow_error, 0.05, 1.0)
    compressor_power = (engine_flow * compressor_term(compressor_ratio)
                        / compressor_efficiency(speed, compressor_ratio))
    turbine_mass = engine_flow * (1.0 + fuel_share)

    def power_error(exhaust):
        ratio_t = exhaust / ambient
        return turbine_mass * turbine_term(ratio_t) * turbine_efficiency(speed, ratio_t) - compressor_power

    exhaust = bisect(power_error, ambient * 1.01, 8.0)
    wastegate = 1.0 - turbine_mass / (flow_gain * turbine_flow(speed, exhaust / ambient))
    actuator = model.pack64(word16(65536.0 * throttle), word16(32768.0 * pump),
                            word16(65536.0 * wastegate), word16(fuel_share * engine_flow))
    shaft = speed * SPEED_SPAN * 32768.0 / config.c_speed
    word0 = model.pack64(word16(shaft), word16(boost * BAR), word16(exhaust * BAR), word16(intake * BAR))
    word1 = model.pack64(word16(16384.0 / boost), word16(engine_flow), word16(turbine_mass),
                         word16(engine_flow))
    return word0, word1, actuator, wastegate


def random_instances(rng, config, pumps, ratios, boosts, fuels):
    state = []
    actuators = []
    for _ in range(model.INSTANCES):
        word0, word1, actuator, _ = design_instance(config, rng.uniform(*pumps), rng.uniform(*ratios),
                                                    rng.uniform(*boosts), rng.uniform(*fuels))
        state += [word0, word1]
        actuators.append(actuator)
    return state, actuators


def settle(memories, config, state, actuators, count=1500, spread=8):
    """Steps the model with fixed actuators and checks that the state has come to rest within a few LSBs."""
    memories.state = list(state) + [0] * (model.WORDS - len(state))
    for _ in range(count):
        before = memories.state[:2 * model.INSTANCES:2]
        model.step(memories, config, actuators)
    after = memories.state[:2 * model.INSTANCES:2]
    change = max(abs(x - y) for old, new in zip(before, after)
                 for x, y in zip(model.unpack64(old), model.unpack64(new)))
    if change > spread:
        raise RuntimeError("state still moves by %d after %d steps" % (change, count))
    return memories.state[:2 * model.INSTANCES], count


def with_throttle(actuators, factors):
    scaled = []
    for actuator, factor in zip(actuators, factors):
        thr, keng, wg, fuel = model.unpack64(actuator)
        scaled.append(model.pack64(word16(thr * factor), keng, wg, fuel))
    return scaled


def solve_image(image):
    memories = model.Memories(STAGES)
    for word in image.map_load_words():
        memories.load_word(word)
    return memories


# CASES

WORKLOAD_CONFIG = dict(gain=0x7000, tol=4, c_speed=0x7E00, c_flow=0x8200, inv_pamb=0x4100,
                       k_shaft=0x2000, k_boost=0x1000, k_exhaust=0x2000, pass_cap=4)
ORDINARY_RANGES = dict(pumps=(0.8, 1.1), ratios=(0.58, 0.7), boosts=(1.1, 1.7), fuels=(0.1, 0.3))


def workload_case():
    config = model.Config(**WORKLOAD_CONFIG)
    image = build_memories()
    rng = random.Random(101)
    state, actuators = random_instances(rng, config, **ORDINARY_RANGES)
    settled, count = settle(solve_image(image), config, state, actuators)
    image.state[:len(settled)] = settled
    steps = [actuators]
    for factor in (0.6, 0.6, 0.6):
        steps.append(with_throttle(steps[-1], [factor] * model.INSTANCES))
    text = ("The workload starts from a settled state. The model was stepped %d times with the step 0 "
            "actuators, after which no state field moves by more than a few LSBs a step, so step 0 "
            "converges in one pass everywhere. Steps 1 to 3 each cut every throttle to 0.6 of its last "
            "value, a tip-out that drives every instance into two or three passes. Every instance has "
            "its own throttle, and a later pass run on a zero actuator word or on another instance's "
            "word of the same step changes every recirculating instance's result." % count)
    return config, image, steps, text


def check_workload(summary, hits):
    first = summary[0]
    if first["recirculations"]:
        raise RuntimeError("workload step 0 recirculates")
    for number, record in enumerate(summary[1:], 1):
        if min(record["passes"]) < 2 or record["capped"]:
            raise RuntimeError("workload step %d has an instance that is capped or does not recirculate"
                               % number)
    check_pass_words("workload", summary)


# The peak workload: every instance in a tip-out, every stage of every pass
# unconverged up to the cap, so the step issues in every slot.
SURGE_CONFIG = dict(WORKLOAD_CONFIG, gain=0x2000, tol=0, pass_cap=4)
SURGE_THROTTLE = (0.3, 0.6)


def surge_case():
    config = model.Config(**SURGE_CONFIG)
    image = build_memories()
    rng = random.Random(507)
    state, actuators = random_instances(rng, config, **ORDINARY_RANGES)
    settled, count = settle(solve_image(image), config, state, actuators)
    image.state[:len(settled)] = settled
    steps = []
    current = actuators
    for factor in SURGE_THROTTLE:
        current = with_throttle(current, [factor] * model.INSTANCES)
        steps.append(current)
    text = ("The surge case is the peak workload. It starts from a state settled over %d steps with "
            "tol 0 and a pass cap of %d. Step 0 cuts every throttle to %.1f of its settled value and "
            "step 1 cuts it again to %.1f of that, so every instance is in a tip-out. With tol 0 no "
            "solve stage of any pass converges, and every instance takes exactly %d passes and is "
            "capped. At 16 slots a loop the step issues in every slot, %d cycles with no idle slot. "
            "Every instance has its own throttle, and a later pass run on a zero actuator word or on "
            "another instance's word of the same step changes every result."
            % (count, config.pass_cap, SURGE_THROTTLE[0], SURGE_THROTTLE[1], config.pass_cap,
               2 * model.INSTANCES * config.pass_cap))
    return config, image, steps, text


def check_surge(summary, hits):
    cap = SURGE_CONFIG["pass_cap"]
    for number, record in enumerate(summary):
        if set(record["passes"]) != {cap} or record["capped"] != model.INSTANCES:
            raise RuntimeError("surge step %d has an instance that does not take %d passes to the cap"
                               % (number, cap))
        if record["converged_stages"]:
            raise RuntimeError("surge step %d has %d converged stage outputs"
                               % (number, record["converged_stages"]))
        if record["slots"] != model.INSTANCES * cap:
            raise RuntimeError("surge step %d issues in %d slots, not %d"
                               % (number, record["slots"], model.INSTANCES * cap))
    check_pass_words("surge", summary)


def check_pass_words(name, summary):
    for number, record in enumerate(summary):
        if record["recirculations"] and not record["distinct_throttles"]:
            raise RuntimeError("%s step %d has two instances with one throttle" % (name, number))
        if record["blind_words"]:
            raise RuntimeError("%s step %d: %d recirculating instances give their result with a wrong "
                               "actuator word on a later pass" % (name, number, record["blind_words"]))


CAP_CONFIG = dict(WORKLOAD_CONFIG, c_flow=0x81C9, k_shaft=0x1F6D, k_boost=0x10B3, k_exhaust=0x203E,
                  pass_cap=2)


def cap_case():
    config = model.Config(**CAP_CONFIG)
    image = build_memories()
    rng = random.Random(202)
    state, actuators = random_instances(rng, config, **ORDINARY_RANGES)
    settled, _ = settle(solve_image(image), config, state, actuators)
    image.state[:len(settled)] = settled
    first = []
    second = []
    for instance in range(model.INSTANCES):
        kind = instance % 4
        first.append((1.0, 0.8, 0.3, 0.2)[kind])
        second.append((1.0, 1.0, 2.0, 1.6)[kind])
    step0 = with_throttle(actuators, first)
    step1 = with_throttle(step0, second)
    text = ("The cap case runs with a pass cap of 2 from a settled state. In step 0 every fourth instance "
            "keeps its throttle, the next one loses a fifth of it and the other two lose most of it, so the "
            "case mixes one and two passes with instances that reach the cap. Step 1 opens those throttles "
            "partly again, and the instances that stopped at the cap start from an unconverged iterate.")
    return config, image, [step0, step1], text


def check_cap(summary, hits):
    for number, record in enumerate(summary):
        pairs = zip(record["passes"], record["capped_flags"])
        two_passes = any(passes == 2 and not capped for passes, capped in pairs)
        if not record["capped"] or 1 not in record["passes"] or not two_passes:
            raise RuntimeError("cap step %d lacks a capped, a one-pass or a two-pass instance" % number)


TRAFFIC_CONFIG = dict(gain=0x6C00, tol=6, c_speed=0x8300, c_flow=0x7D5B, inv_pamb=0x3F00,
                      k_shaft=0x18C3, k_boost=0x14A7, k_exhaust=0x1C6E, pass_cap=5)


def traffic_case():
    config = model.Config(**TRAFFIC_CONFIG)
    image = build_memories()
    rng = random.Random(303)
    state, actuators = random_instances(rng, config, **ORDINARY_RANGES)
    settled, _ = settle(solve_image(image), config, state, actuators)
    image.state[:len(settled)] = settled
    steps = []
    current = actuators
    for _ in range(4):
        varied = []
        for base, actuator in zip(actuators, current):
            thr, keng, wg, fuel = model.unpack64(actuator)
            if rng.random() < 0.4:
                thr = word16(model.unpack64(base)[0] * rng.uniform(0.7, 1.05))
            if rng.random() < 0.3:
                wg = word16(wg + rng.uniform(-3000.0, 3000.0))
            if rng.random() < 0.3:
                fuel = word16(fuel * rng.uniform(0.8, 1.2))
            varied.append(model.pack64(thr, keng, wg, fuel))
        steps.append(varied)
        current = varied
    text = ("The traffic case starts from a settled state. In each of its four steps about two instances "
            "in five get a throttle between 0.7 and 1.05 of its settled value, and some wastegate and fuel "
            "words move, so a part of the instances recirculates. It is meant for runs with back-pressure, "
            "resets, ring traffic and overruns.")
    return config, image, steps, text


def check_traffic(summary, hits):
    if not all(record["recirculations"] for record in summary[1:]):
        raise RuntimeError("traffic steps 1 to 3 must recirculate")


EDGES_CONFIG = dict(gain=0x9000, tol=4, c_speed=0x8800, c_flow=0x90B7, inv_pamb=0x4400,
                    k_shaft=0x2039, k_boost=0x10D4, k_exhaust=0x1F8A, pass_cap=15)

# Placed instances: shaft speed, boost, exhaust and intake pressure, 1/p_boost
# (0 for the true reciprocal), then throttle, pumping, wastegate and fuel.
EDGE_INSTANCES = (
    (29400, 6144, 8192, 4000, 0, 0x6000, 0x5000, 0x6000, 500),      # speed cell 30
    (29877, 6144, 8192, 4000, 0, 0x6000, 0x5000, 0x6000, 500),      # on the last speed point
    (28912, 4096, 4096, 3000, 0, 0x6000, 0x5000, 0x6000, 500),      # ratio 1.0625 in speed cell 29
    (33000, 6144, 8192, 4000, 0, 0x6000, 0x5000, 0x6000, 500),      # past the speed grid
    (40000, 16384, 16384, 8000, 0, 0x6000, 0x5000, 0x6000, 500),    # speed fraction limit
    (65000, 45056, 49152, 30000, 0, 0x4000, 0x4000, 0x4000, 800),   # corrected speed limit
    (15000, 3277, 3686, 2500, 0, 0x5000, 0x5000, 0x8000, 300),      # ratios below 1.0
    (15000, 45056, 49152, 30000, 0, 0x3000, 0x4000, 0x4000, 800),   # ratios above the grid
    (20000, 62000, 63000, 20000, 0, 0xFFFF, 0x0000, 0x4000, 800),   # ratio, b and pn limits
    (6000, 9011, 8192, 6000, 0, 0x5000, 0x5000, 0x6000, 400),       # past the surge line
    (24000, 4178, 6144, 3000, 0, 0x6000, 0x5000, 0x6000, 400),      # past the choke line
    (15000, 6144, 8192, 8192, 0, 0x6000, 0x5000, 0x6000, 400),      # intake above boost
    (15000, 6144, 8192, 4000, 0, 0x6000, 0xA000, 0x6000, 400),      # a limit
    (20000, 65535, 20000, 30000, 0, 30700, 0xFFFF, 0x8000, 1000),   # engine flow past 16 bits
    (15000, 8192, 8192, 5300, 16384, 0x6000, 0x5000, 0x6000, 400),  # 1/p_boost twice too large
    (5000, 819, 4096, 700, 65535, 0xC000, 0x5000, 0x6000, 100),     # 1/p_boost limit
    (10, 13107, 3686, 8000, 0, 0x6000, 0x5000, 0x6000, 400),        # shaft speed floor
    (65500, 3686, 22528, 2500, 0, 0x6000, 0x5000, 0x0000, 400),     # shaft speed ceiling
    (60000, 65400, 8192, 20000, 0, 0x0400, 0x5000, 0x6000, 400),    # boost ceiling, compressor limits
    (60000, 4915, 4000, 3000, 0, 0x6000, 0x5000, 0x0000, 100),      # exhaust floor, turbine limits
    (15000, 6144, 65000, 4000, 0, 0x6000, 0x5000, 0x6000, 0xFFFF),  # exhaust ceiling
    (15000, 6144, 8192, 4000, 0, 0x6000, 0x5000, 0x6000, 400),      # ordinary reference
)

# The edges image steepens the last speed row outside ratio points 8 to 23, the
# last two ratio columns, the top of the surge and choke table and a few
# flow-function slopes, so extrapolation runs past both 16-bit limits of every
# interpolated field and of ps, while the natural band keeps the fraction
# limits visible in the results.
EDGE_LIMITS = (
    "nc high", "prc high", "prt high", "cx high", "fx high", "cyc low", "cyc high", "fyc high",
    "cyt low", "cyt high", "fyt high", "apc low", "apc high", "apt low", "apt high", "a low", "b high",
    "compressor flow low", "compressor flow high", "compressor 1/efficiency low",
    "compressor 1/efficiency high", "turbine flow low", "turbine flow high", "turbine efficiency low",
    "turbine efficiency high", "surge branch", "choke branch", "r high", "ps low", "ps high", "pn high",
    "wc high", "wtf high", "pc high", "n' low", "n' high", "pb' high", "pe' low", "pe' high", "t high",
    "ipb' high", "weng over 16 bits", "passes 15", "capped",
)


def edges_image():
    image = build_memories()
    last = model.GRID - 1
    for j in list(range(8)) + list(range(24, model.GRID)):
        second = 0 if j < 8 else 65535
        image.set_grid_point(model.COMPRESSOR_BANKS, last, j, 60000, second)
        image.set_grid_point(model.TURBINE_BANKS, last, j, 60000, second)
    for i in range(last):
        image.set_grid_point(model.COMPRESSOR_BANKS, i, last - 1, 3000, 24000)
        image.set_grid_point(model.COMPRESSOR_BANKS, i, last, 0, 26000)
        for j, efficiency in ((last - 1, 40000), (last, 42000)):
            flow = model.high_half(image.grid_point(model.TURBINE_BANKS, i, j))
            image.set_grid_point(model.TURBINE_BANKS, i, j, flow, efficiency)
    for address in range(240, 256):
        image.tables[model.SURGE_CHOKE][address] = model.pack32(30000, 60000)
    for code in model.FLOW_FUNCTION:
        table = image.tables[code]
        for address in range(1, 128):
            table[address] = model.pack32(model.high_half(table[address]), 256)
        table[0] = model.pack32(model.high_half(table[0]), 0x8000)
        table[255] = model.pack32(model.high_half(table[255]), 0x8000)
    return image


def edges_case():
    config = model.Config(**EDGES_CONFIG)
    image = edges_image()
    rng = random.Random(404)
    state, actuators = random_instances(rng, config, pumps=(0.5, 0.7), ratios=(0.55, 0.75),
                                        boosts=(1.1, 2.0), fuels=(0.1, 0.3))
    for instance, placed in enumerate(EDGE_INSTANCES):
        n, pb, pe, pi, ipb, thr, keng, wg, fuel = placed
        if not ipb:
            ipb = word16((1 << 26) / pb)
        state[2 * instance] = model.pack64(n, pb, pe, pi)
        state[2 * instance + 1] = model.pack64(ipb, 0, 0, 0)
        actuators[instance] = model.pack64(thr, keng, wg, fuel)
    image.state[:len(state)] = state
    second = [model.pack64(word16(thr * 0.8), keng, wg, fuel)
              for thr, keng, wg, fuel in map(model.unpack64, actuators)]
    text = ("The edges case places instances in speed cell 30 and past the speed grid, at pressure ratios "
            "below 1.0 and above the grid, past the surge and choke lines, and at every limit of the front "
            "end, the solve and the integrators. Its image steepens the last speed row (flow 60000, the "
            "second field 0 below ratio point 8 and 65535 from point 24), makes the last two ratio points "
            "fall in compressor flow (3000, 0) and rise in 1/efficiency (24000, 26000) and turbine "
            "efficiency (40000, 42000), raises surge and choke table words 240 to 255 to {30000, 60000}, "
            "and gives the flow-function tables a rising slope on addresses 1 to 127 and slope -32768 at "
            "addresses 0 and 255, so extrapolation and ps run past both 16-bit limits. Step 1 runs the "
            "state that step 0 left with every throttle at 0.8 of its step 0 value. The pass cap is 15.")
    return config, image, [actuators, second], text


def check_edges(summary, hits):
    missing = [name for name in EDGE_LIMITS if name not in hits]
    if missing:
        raise RuntimeError("edges case misses: " + ", ".join(missing))


# LATER-PASS WORDS

def result_with_later_word(instance, word0, word1, first, later, config, memories):
    """Result of one instance whose passes after the first run on another actuator word."""
    front = model.front_end(word0, word1, first, config)
    ipb = word1 >> 48
    wm, iec = model.map_lookup(memories, model.COMPRESSOR_BANKS, front["cx"], front["cyc"], front["fx"],
                               front["fyc"])
    sc = memories.tables[model.SURGE_CHOKE][front["asc"]]
    wcc = model.surge_choke(wm, model.high_half(sc), model.low_half(sc))
    wtm, et = model.map_lookup(memories, model.TURBINE_BANKS, front["cx"], front["cyt"], front["fx"],
                               front["fyt"])
    actuator = first
    p = word0 & 0xFFFF
    passes = 1
    while True:
        p, ps, converged = model.solve_pass(memories, p, ipb, front["a"], front["b"], config.tol)
        if converged or passes >= config.effective_pass_cap():
            break
        passes += 1
        actuator = later
        front = model.front_end(word0, word1, actuator, config)
    v = model.integrate(word0, word1, actuator, config, memories, front, p, ps, wcc, wtm, iec, et)
    return model.result_word(instance, passes, not converged, v["n"], v["pb"], v["pi"])


def blind_words(config, memories, state, actuators, completions):
    """Recirculating instances whose result stays the same with a zero word or another instance's word."""
    blind = 0
    for done in completions:
        if done.passes < 2:
            continue
        instance = done.instance
        others = [0] + [word for number, word in enumerate(actuators) if number != instance]
        for word in others:
            if result_with_later_word(instance, state[2 * instance], state[2 * instance + 1],
                                      actuators[instance], word, config, memories) == done.result:
                blind += 1
                break
    return blind


def converged_stages(config, memories, actuators):
    count = 0
    for instance in range(model.INSTANCES):
        done = model.step_instance(instance, memories.state[2 * instance], memories.state[2 * instance + 1],
                                   actuators[instance], config, memories, keep_trace=True)
        count += sum(record["conv"] for stages in done.trace["solve"] for record in stages)
    return count


# OUTPUT

def run_steps(config, image, steps, word_checks=False):
    memories = solve_image(image)
    results = []
    summary = []
    hits = collections.Counter()
    for actuators in steps:
        state = list(memories.state)
        stages = converged_stages(config, memories, actuators)
        completions = model.step(memories, config, actuators, hits)
        results.extend(done.result for done in completions)
        passes = [done.passes for done in completions]
        schedule = model.issue_schedule(passes, STAGES)
        summary.append({
            "recirculations": sum(passes) - len(passes),
            "capped": sum(done.capped for done in completions),
            "passes": passes,
            "capped_flags": [done.capped for done in completions],
            "slots": schedule[-1][0] + 1,
            "converged_stages": stages,
            "distinct_throttles": len(set(word >> 48 for word in actuators)) == len(actuators),
            "blind_words": blind_words(config, memories, state, actuators, completions) if word_checks else 0,
        })
    return results, summary, hits


def case_files(name, config, image, steps, text, summary, results, hits):
    files = {}
    files["config.hex"] = "%034x\n" % config.ring_word()
    words = image.map_load_words()
    files["load.hex"] = "%012x\n" % len(words) + "".join("%012x\n" % word for word in words)
    files["act.hex"] = "".join("%016x\n" % word for actuators in steps for word in actuators)
    files["res.hex"] = "".join("%016x\n" % word for word in results)

    lines = ["steps %d" % len(steps)]
    for number, record in enumerate(summary):
        histogram = collections.Counter(record["passes"])
        lines.append("step %d: recirculations %d, capped %d, passes %s, slots %d" % (
            number, record["recirculations"], record["capped"],
            " ".join("%dx%d" % (histogram[count], count) for count in sorted(histogram)), record["slots"]))
    lines.append("")
    lines.append("Slots count issues from the first to the last with no stall, for a loop of %d slots."
                 % model.loop_slots(STAGES))
    limits = sorted(key for key in hits if not key.startswith("passes ") and key != "capped")
    used = ", ".join("%s (%d)" % (key, hits[key]) for key in limits)
    lines.append("Limits and branches used, with their counts over all steps: %s." % (used or "none"))
    files["info.txt"] = "\n".join(lines) + "\n"

    files["README.txt"] = (
        "The files in this folder are generated by model/gen_cases.py with fixed seeds and are not\n"
        "edited by hand. To regenerate every case, run this from the repository root:\n"
        "\n"
        "    python3 model/gen_cases.py\n"
        "\n"
        "and \"python3 model/gen_cases.py --check\" compares the folder with a fresh run. The results\n"
        "are for %d solve stages. The model replays a folder with \"python3 model/mvem_model.py\n"
        "tests/cases/%s\".\n"
        "\n" % (STAGES, name) + wrap(text) + "\n")
    return files


def wrap(text, width=96):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = (line + " " + word) if line else word
    lines.append(line)
    return "\n".join(lines)


CASE_BUILDERS = (
    ("workload", workload_case, check_workload),
    ("surge", surge_case, check_surge),
    ("edges", edges_case, check_edges),
    ("cap", cap_case, check_cap),
    ("traffic", traffic_case, check_traffic),
)

ORDINARY_CASES = ("workload", "surge", "cap", "traffic")
WORD_CHECKED_CASES = ("workload", "surge")
ORDINARY_BRANCHES = ("surge branch", "choke branch")


def check_ordinary(name, hits):
    limits = [key for key in hits
              if not key.startswith("passes ") and key != "capped" and key not in ORDINARY_BRANCHES]
    if limits:
        raise RuntimeError("%s drives limits: %s" % (name, ", ".join(sorted(limits))))


def main():
    check_only = "--check" in sys.argv[1:]
    differences = 0
    for name, builder, check in CASE_BUILDERS:
        config, image, steps, text = builder()
        results, summary, hits = run_steps(config, image, steps, name in WORD_CHECKED_CASES)
        check(summary, hits)
        if name in ORDINARY_CASES:
            check_ordinary(name, hits)
        folder = os.path.join(CASES, name)
        files = case_files(name, config, image, steps, text, summary, results, hits)
        for file_name, content in files.items():
            path = os.path.join(folder, file_name)
            if check_only:
                try:
                    with open(path) as handle:
                        same = handle.read() == content
                except OSError:
                    same = False
                if not same:
                    print("%s differs from a fresh run" % os.path.relpath(path, ROOT))
                    differences += 1
            else:
                os.makedirs(folder, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(content)
        print("%s: %s" % (name, "; ".join("step %d recirculations %d capped %d" % (
            number, record["recirculations"], record["capped"]) for number, record in enumerate(summary))))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
