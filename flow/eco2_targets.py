# ==========================================================================
# eco2_targets.py  functions that the revision 2 ECO taps
# ==========================================================================
# Read by scripts/eco_nets.py: each entry is a function of the register
# values of the 1.1 netlist, written from the RTL of 1.1.

DISPATCHER = "u_dispatcher."
SELECTOR = "u_dispatcher.u_selector."
CSR = "u_csr."


def targets(r):
    mask = r.mask

    # result register of the dispatcher
    user = r.word(DISPATCHER + "result_user", 4)
    lane = r.word(DISPATCHER + "result_lane", 2)
    kind = r.word(DISPATCHER + "result_kind", 2)
    valid = r.bit(DISPATCHER + "result_valid")
    rotated = r.bit(DISPATCHER + "result_rotated")
    slots = r.word(DISPATCHER + "lane_slot", 3) + [0]
    pair_slot = r.select(slots, lane)

    # sweep state of the result's user
    def per_user(name, width):
        return [[r.bit(f"{DISPATCHER}{name}[{u * width + b}]") for b in range(width)]
                for u in range(16)]

    sweep = per_user("user_sweep", 3)
    step = per_user("user_step", 2)
    finished = per_user("user_finished", 2)
    user_rotated = [r.bit(f"{DISPATCHER}user_rotated[{u}]") for u in range(16)]

    sweep_last = r.select([r.equals(bits, 5) for bits in sweep], user)
    step_last = r.select([r.equals(bits, 2) for bits in step], user)
    other_done = r.select([(bits[0] & pair_slot) | (bits[1] & ~pair_slot & mask)
                           for bits in finished], user)
    any_rotated = r.select(user_rotated, user) | rotated
    pair_result = valid & r.equals(kind, 0)

    # group start
    next_store = r.bit(DISPATCHER + "next_store")
    loaded = r.word(DISPATCHER + "loaded", 2)
    filling = r.word(SELECTOR + "filling", 2)
    draining = r.word(SELECTOR + "store_drain", 2)
    idle = r.equals(r.word(SELECTOR + "state", 4), 0)
    store_free = r.select([~(filling[s] | draining[s]) & mask for s in range(2)], [next_store])
    start = ~r.bit(DISPATCHER + "group_active") & idle & (loaded[0] | loaded[1]) & store_free & mask

    sweep_end = pair_result & other_done & step_last
    cap = sweep_end & sweep_last & any_rotated
    found = {
        "pair_result": pair_result,
        "other_done": other_done,
        "step_last": step_last,
        "sweep_last": sweep_last,
        "any_rotated": any_rotated,
        "start": start,
        "sweep_end": sweep_end,
        "sweep_end_run": sweep_end & ~start & mask,
        "pair_run": pair_result & ~start & mask,
        "last_rotated": sweep_last & any_rotated,
        "cap_any": cap,
        "sweep_cap": cap & ~start & mask,
        "stop_any": sweep_end & (sweep_last | ~any_rotated) & mask,
        "stop_run": sweep_end & (sweep_last | ~any_rotated) & ~start & mask,
        "core_rst": r.bit("u_core_reset.rst_second"),
        "clear": r.bit("u_core_status.clear"),
        "frame_error": r.bit("u_core_status.stat_frame_error"),
    }

    # configuration read
    index = r.word(CSR + "ar_index", 6)
    select = {address: r.equals(index, address) for address in range(8)}
    threshold = r.word(CSR + "cfg_threshold", 32)
    power = r.word(CSR + "cfg_power", 32)
    groups = r.word("u_core_status.stat_groups", 32)
    rst_port = r.bit("u_cfg_reset.rst_first")
    ar_full = r.bit(CSR + "ar_full")
    for bit in (9, 24, 25):
        value = (select[3] & threshold[bit]) | (select[4] & power[bit]) | (select[6] & groups[bit])
        if bit == 24:
            value |= select[0]
        data = r.bit(f"{CSR}cfg_rdata[{bit}]")
        found[f"read_value_{bit}"] = value
        found[f"rdata_next_{bit}"] = ~rst_port & ((ar_full & value) | (~ar_full & data)) & mask
    found["select_capability"] = select[0]
    found["select_status"] = select[5]
    found["read_load"] = ar_full & ~rst_port & mask
    found["read_status"] = found["read_load"] & select[5]
    found["read_capability"] = found["read_load"] & select[0]
    found["ar_full"] = ar_full
    found["cfg_rst_port"] = rst_port
    return found


# Functions that no single net gives are looked for in the cone of these
anchors = {
    "any_rotated": "stop_run",
    "sweep_last": "stop_run",
}
