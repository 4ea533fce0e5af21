# ============================================================================
# controller.py  Gate waveforms from small controller models
# ============================================================================

import math

PS = 1e-12


def write_gates(path, changes):
    with open(path, "w") as handle:
        for t_ps, vector in changes:
            handle.write(f"{t_ps} {vector:02x}\n")


def merge(changes):
    """Sorted (t_ps, vector) list with one line per change."""
    result = []
    for t_ps, vector in changes:
        if result and result[-1][0] == t_ps:
            result[-1] = (t_ps, vector)
        elif not result or result[-1][1] != vector:
            result.append((t_ps, vector))
    if len(result) > 1 and result[1][0] == 0:
        result.pop(0)
    return result


# ----------------------------------------------------------------------------
# Buck voltage-mode controller
# ----------------------------------------------------------------------------
def buck_voltage_mode(config, simulation, output_index):
    """Samples the output once per period and sets the duty with a PI law."""
    duration = float(config["duration_us"]) * 1e-6
    period = 1.0 / float(config["pwm_frequency"]) / (1.0 + float(config.get("clock_error_ppm", 0.0)) * 1e-6)
    start = int(config.get("start_offset_ps", 0)) * PS
    reference_voltage = float(config["reference"])
    soft_start = float(config.get("soft_start_us", 0.0)) * 1e-6
    kp, ki = float(config["proportional"]), float(config["integral"])
    duty_min, duty_max = float(config.get("duty_min", 0.0)), float(config["duty_max"])
    pulse_min = float(config.get("pulse_min_ns", 0.0)) * 1e-9
    integral = 0.0
    changes = [(0, 0)]
    plant = simulation.plant
    k = 0
    while True:
        t_on = start + k * period
        t_on_ps = round(t_on / PS)
        if t_on_ps * PS >= duration:
            break
        simulation.advance_to(t_on_ps * PS)
        measured = plant.outputs(simulation.vector, simulation.x, simulation.t)[output_index]
        target = reference_voltage * min(1.0, t_on / soft_start) if soft_start > 0 else reference_voltage
        error = target - measured
        integral = min(max(integral + ki * error, duty_min), duty_max)
        duty = min(max(kp * error + integral, duty_min), duty_max)
        t_off_ps = round((t_on + duty * period) / PS)
        if (t_off_ps - t_on_ps) * PS >= pulse_min:
            simulation.gate(1)
            changes.append((t_on_ps, 1))
            simulation.advance_to(t_off_ps * PS)
            simulation.gate(0)
            changes.append((t_off_ps, 0))
        k += 1
    return merge(changes)


# ----------------------------------------------------------------------------
# Sine-triangle PWM with dead time
# ----------------------------------------------------------------------------
def leg_switching(config, angle_offset):
    """Ideal leg transitions (t, high) of regular-sampled sine-triangle PWM."""
    duration = float(config["duration_us"]) * 1e-6
    period = 1.0 / float(config["carrier_frequency"]) / (1.0 + float(config.get("clock_error_ppm", 0.0)) * 1e-6)
    start = int(config.get("start_offset_ps", 0)) * PS
    index = float(config["modulation_index"])
    omega = 2 * math.pi * float(config["fundamental_frequency"])
    phase = math.radians(float(config.get("fundamental_phase", 0.0))) + angle_offset
    transitions = []
    k = 0
    while start + k * period < duration:
        valley = start + k * period
        peak = valley + period / 2
        duty_rising = 0.5 + 0.5 * index * math.sin(omega * valley + phase)
        duty_falling = 0.5 + 0.5 * index * math.sin(omega * peak + phase)
        transitions.append((valley + duty_rising * period / 2, 0))
        transitions.append((valley + period - duty_falling * period / 2, 1))
        k += 1
    return transitions


def gated_leg(transitions, dead_time, initial_high):
    """Upper and lower gate edges with the turn-on of each delayed by the dead time."""
    upper, lower = [], []
    level = initial_high
    times = [t for t, _ in transitions] + [math.inf]
    for i, (t, high) in enumerate(transitions):
        if high == level:
            continue
        level = high
        following = times[i + 1]
        if high:
            lower.append((t, 0))
            if following - t > dead_time:
                upper.append((t + dead_time, 1))
        else:
            upper.append((t, 0))
            if following - t > dead_time:
                lower.append((t + dead_time, 1))
    return upper, lower


def sine_triangle(config, gate_pairs, angle_step):
    dead_time = float(config["dead_time_ns"]) * 1e-9
    enable = [float(t) * 1e-6 for t in config.get("leg_enable_us", [0.0] * len(gate_pairs))]
    events = []
    initial = 0
    for leg, (upper_gate, lower_gate) in enumerate(gate_pairs):
        transitions = leg_switching(config, -leg * angle_step)
        upper, lower = gated_leg(transitions, dead_time, initial_high=False)
        lower = [(0.0, 1)] + lower
        upper_gates = [upper_gate] + config.get("paralleled", {}).get(upper_gate, [])
        lower_gates = [lower_gate] + config.get("paralleled", {}).get(lower_gate, [])
        for gates, edges in ((upper_gates, upper), (lower_gates, lower)):
            # a leg held off until its enable time starts at the level its PWM has then
            level = 0
            for t, high in edges:
                if t <= enable[leg]:
                    level = high
                    continue
                events += [(round(t / PS), gate, high) for gate in gates]
            if level and enable[leg] == 0.0:
                initial |= sum(1 << gate for gate in gates)
            elif level:
                events += [(round(enable[leg] / PS), gate, 1) for gate in gates]
    events.sort()
    vector = initial
    changes = [(0, vector)]
    duration_ps = round(float(config["duration_us"]) * 1e-6 / PS)
    for t_ps, gate, level in events:
        if t_ps <= 0 or t_ps >= duration_ps:
            continue
        vector = (vector | (1 << gate)) if level else (vector & ~(1 << gate))
        changes.append((t_ps, vector))
    return merge(changes)


# ----------------------------------------------------------------------------
# Dispatch
# ----------------------------------------------------------------------------
def generate(config, network, make_simulation):
    kind = config["kind"]
    if kind == "none":
        return [(0, 0)]
    if kind == "buck_voltage_mode":
        names = [o.name for o in network.outputs]
        return buck_voltage_mode(config, make_simulation(), names.index(config["feedback_output"]))
    if kind == "sine_triangle":
        pairs = [tuple(pair) for pair in config["legs"]]
        return sine_triangle(config, pairs, 2 * math.pi / 3 if len(pairs) == 3 else 0.0)
    raise ValueError(f"unknown controller kind {kind}")
