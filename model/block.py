# ============================================================================
# block.py : configuration registers, whole-job evaluation and schedule
# ============================================================================

from dataclasses import dataclass, field

from model.cclm import apply_model, available, model_sets
from model.cost import candidate_cost
from model.downsample import downsample_block
from model.predict import candidate_modes, predict_intra
from model.rank import pack_result, rank_best3

CANDIDATES = 11

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID          = 0x000
CAND_MASK   = 0x004
JOINT_CTRL  = 0x008
MODE_BITS0  = 0x00C
MODE_BITS1  = 0x010
MODE_BITS2  = 0x014
CODING_BITS = 0x018
STATUS      = 0x01C
JOB_COUNT   = 0x020

ID_VALUE = 0x544D4344

RESET_VALUES = {
    CAND_MASK:   0x000007FF,
    JOINT_CTRL:  0x00000000,
    MODE_BITS0:  0x03030302,
    MODE_BITS1:  0x04040301,
    MODE_BITS2:  0x00050504,
    CODING_BITS: 0x02020201,
}

# Mode-bit register of each candidate, with the field's position
MODE_BITS_FIELD = [(MODE_BITS0 + 4 * (c // 4), 8 * (c % 4)) for c in range(CANDIDATES)]


def field6(value, low):
    return (value >> low) & 0x3F


@dataclass
class Config:
    cand_mask:   int  = 0x7FF
    joint_sign:  int  = 0
    mode_bits:   list = field(default_factory=lambda: [2, 3, 3, 3, 1, 3, 4, 4, 4, 5, 5])
    coding_bits: list = field(default_factory=lambda: [1, 2, 2, 2])

    @classmethod
    def from_registers(cls, registers):
        values = dict(RESET_VALUES)
        values.update({address & 0xFFC: data for address, data in registers.items()})
        return cls(
            cand_mask=values[CAND_MASK] & 0x7FF,
            joint_sign=values[JOINT_CTRL] & 1,
            mode_bits=[field6(values[address], low) for address, low in MODE_BITS_FIELD],
            coding_bits=[field6(values[CODING_BITS], 8 * j) for j in range(4)],
        )

    def registers(self):
        values = {CAND_MASK: self.cand_mask, JOINT_CTRL: self.joint_sign,
                  MODE_BITS0: 0, MODE_BITS1: 0, MODE_BITS2: 0, CODING_BITS: 0}
        for (address, low), bits in zip(MODE_BITS_FIELD, self.mode_bits):
            values[address] |= bits << low
        for j, bits in enumerate(self.coding_bits):
            values[CODING_BITS] |= bits << (8 * j)
        return values

    def write(self, address, data):
        """Configuration after a word write; other addresses leave it unchanged."""
        address &= 0xFFC
        if address not in RESET_VALUES:
            return Config.from_registers(self.registers())
        values = self.registers()
        values[address] = data & 0xFFFFFFFF
        return Config.from_registers(values)


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def delay(n):
    """Cycles from the last luma beat to the first row of candidate 5."""
    return max(3 * n * n // 4 + 4, 72)


def latency(n):
    """Cycles from the last luma beat to res_valid."""
    return delay(n) + 6 * n * n // 4 + 14


# ----------------------------------------------------------------------------
# Job evaluation
# ----------------------------------------------------------------------------

def reserved(job):
    """True for a header whose results the block leaves unspecified."""
    def bad_count(count):
        return 0 < count < job.n or count > 2 * job.n
    return job.luma_mode > 66 or bad_count(job.avail_top) or bad_count(job.avail_left)


def run_job(job, config=None):
    """(res_data, detail) of one job; detail lists every candidate, eligible or not."""
    if reserved(job):
        raise ValueError(f"job with tag {job.tag} has a reserved header, its result is not specified")
    config = config or Config()
    n = job.n
    modes = candidate_modes(job.luma_mode)
    availability = available(job)
    dsy = downsample_block(job)
    sets = model_sets(job)
    references = {plane: job.references(plane) for plane in ("cb", "cr")}

    candidates = []
    for index in range(CANDIDATES):
        eligible = availability[index] and bool((config.cand_mask >> index) & 1)
        entry = {"index": index, "mode": modes[index] if index < 5 else None,
                 "available": availability[index], "eligible": eligible,
                 "pred_cb": None, "pred_cr": None, "cost": None, "coding": None, "detail": None}

        # Prediction
        if index < 5:
            entry["pred_cb"] = predict_intra(modes[index], *references["cb"], n)
            entry["pred_cr"] = predict_intra(modes[index], *references["cr"], n)
        elif availability[index]:
            mean, cb_low, cb_high, cr_low, cr_high = sets[index - 5]
            entry["pred_cb"] = apply_model(dsy, mean, cb_low, cb_high)
            entry["pred_cr"] = apply_model(dsy, mean, cr_low, cr_high)

        # Cost
        if entry["pred_cb"] is not None:
            cost, coding, detail = candidate_cost(
                entry["pred_cb"], entry["pred_cr"], job.original_cb, job.original_cr, n,
                job.lambda_, config.mode_bits[index], config.coding_bits, config.joint_sign)
            entry.update(cost=cost, coding=coding, detail=detail)
        candidates.append(entry)

    entries = rank_best3([(entry["cost"], entry["coding"]) if entry["eligible"] else None
                          for entry in candidates])
    result = pack_result(job.tag, entries)
    return result, {"candidates": candidates, "entries": entries, "model_sets": sets,
                    "dsy": dsy, "config": config}
