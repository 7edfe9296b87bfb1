from .protocol import RocError
from .register_table import PARAMETERS, REGISTERS

BY_NAME = {register["name"]: register for register in REGISTERS}
SOFT_RESET_BITS = {"link": 0, "core": 1, "lane": 2}
HOST_RESET_BIT = 3

LINKS = 16
LOGICAL_LANES = 12
PHYSICAL_LANES = 13
SPARE_LANE = 12
IDENTITY = 0x524F4301
TAP_PS = 25
SCAN_ENTRIES = 128


def address(name):
    """Host address of a register name (LANE_MAP_3 for array entries) or of a number."""
    if isinstance(name, int):
        return name
    register = BY_NAME.get(name.upper())
    if register is not None:
        return register["address"]
    try:
        value = int(name, 0)
    except ValueError:
        raise RocError(f"no register {name}") from None
    if not 0 <= value <= 0xFF:
        raise RocError(f"address {name} is outside 0x00 to 0xFF")
    return value


def reset_value(register, parameters):
    reset = register["reset"]
    if isinstance(reset, str):
        values = dict(PARAMETERS)
        values.update(parameters)
        return values[reset]
    return reset
