# ----------------------------------------------------------------------------
# feedback_queue.py : cycle model of the feedback queue, bypass and writes
# ----------------------------------------------------------------------------
"""Feedback queue timing of specification 4.3, for streams whose epochs are open.

Words arrive at the port one a cycle or slower. Each takes max(1, c) write cycles,
where c is its count of partly covered tiles. The model holds the registers that
decide a drop: the port register, the 16-word queue, the 16-entry bypass count and the
write engine, and it assumes that every epoch gate is open and that no row-start word
is among the words.
"""

QUEUE_WORDS = 16
BYPASS_ENTRIES = 16


def tile_cost(x, y, width, height):
    """Write cycles of a CU: its partly covered 32 x 32 tiles, at least one."""
    partial = 0
    for tile_y in range(y // 32, (y + height - 1) // 32 + 1):
        for tile_x in range(x // 32, (x + width - 1) // 32 + 1):
            covered_x = min(x + width, 32 * tile_x + 32) - max(x, 32 * tile_x)
            covered_y = min(y + height, 32 * tile_y + 32) - max(y, 32 * tile_y)
            if covered_x < 32 or covered_y < 32:
                partial += 1
    return max(partial, 1)


def simulate(arrivals):
    """Drops of words (cost, cycle sent) in cycle order, from an empty path.

    Returns the indices of the dropped words and the largest queue count.
    """
    by_cycle = {}
    for index, (cost, cycle) in enumerate(arrivals):
        assert cycle not in by_cycle, "one word a cycle at most"
        by_cycle[cycle] = (index, cost)
    last = max(by_cycle) if by_cycle else 0

    port = None              # (index, cost) in the port register
    queue = []               # costs waiting, oldest first
    bypass = []              # remaining write cycles of the entries, oldest first
    bypass_count = 0
    picking = 0              # picks done on the oldest entry
    write_valid = False
    write_last = False
    dropped = []
    deepest = 0
    cycle = 0
    while cycle <= last + 2 or port or queue or bypass or write_valid:
        # combinational decisions of this cycle
        push = port is not None and len(queue) != QUEUE_WORDS
        if port is not None and not push:
            dropped.append(port[0])
        pop = len(queue) != 0 and bypass_count != BYPASS_ENTRIES
        pick_go = len(bypass) > 0
        pick_last = pick_go and picking + 1 >= bypass[0]
        free = write_valid and write_last

        # registers at the end of the cycle
        next_bypass = list(bypass)
        next_picking = picking
        if pick_go:
            if pick_last:
                next_bypass.pop(0)
                next_picking = 0
            else:
                next_picking = picking + 1
        if pop:
            next_bypass.append(max(queue[0], 1))
        next_queue = queue[1:] if pop else list(queue)
        if push:
            next_queue.append(port[1])
        bypass_count += int(pop) - int(free)
        write_valid, write_last = pick_go, pick_last
        bypass, picking, queue = next_bypass, next_picking, next_queue
        port = by_cycle.get(cycle)
        deepest = max(deepest, len(queue))
        cycle += 1
    return dropped, deepest


def burst_drops(costs):
    """Indices of the words dropped when they arrive one a cycle into an empty path."""
    dropped, _ = simulate([(cost, cycle) for cycle, cost in enumerate(costs)])
    return dropped
