# ============================================================================
# rank.py : best-three ranking and result packing
# ============================================================================

EMPTY = (15, 0, 0xFFFFFF)

# Bit positions of each entry's fields
RESULT_FIELDS = (
    # index  coding  cost
    (6,      10,     12),
    (36,     40,     42),
    (66,     70,     72),
)


def rank_best3(costs):
    """Best three (index, coding, cost); costs[c] is (cost, coding), or None when c takes no part."""
    ranked = []
    for index, entry in enumerate(costs):
        if entry is not None:
            cost, coding = entry
            ranked.append((cost, index, coding))
    ranked.sort()
    entries = [(index, coding, cost) for cost, index, coding in ranked[:3]]
    return entries + [EMPTY] * (3 - len(entries))


def pack_result(tag, entries):
    result = tag & 0x3F
    for (index_low, coding_low, cost_low), (index, coding, cost) in zip(RESULT_FIELDS, entries):
        result |= (index & 0xF) << index_low
        result |= (coding & 0x3) << coding_low
        result |= (cost & 0xFFFFFF) << cost_low
    return result


def unpack_result(result):
    entries = [((result >> index_low) & 0xF, (result >> coding_low) & 0x3,
                (result >> cost_low) & 0xFFFFFF)
               for index_low, coding_low, cost_low in RESULT_FIELDS]
    return result & 0x3F, entries
