import re
from dataclasses import dataclass, field

CLASSES = 8
SOURCES = 32
PLANES = 4
BANKS = 6
BANK_CELLS = 512
CELLS = BANKS * BANK_CELLS

PER_CLASS = ("G", "H", "alpha_shift", "lossless", "strict", "quantum", "cap")
SCALARS = ("P", "hyst", "gap_timeout_us", "plane_down_timeout_us")
SUMMED = ("G", "H", "P")
CAP_OFF = 8                     # a cap setting of 0 to 7 is the shift k, 8 is off

# register ranges; a write outside is clamped
RANGES = {
    "alpha_shift": (-7, 3),
    "quantum": (1, 255),
    "gap_timeout_us": (2, 4),
    "plane_down_timeout_us": (1, 3),
    "G": (0, 4095),
    "H": (0, 4095),
    "P": (0, 4095),
}


def _per_class(*values):
    return field(default_factory=lambda: list(values))


@dataclass
class Config:
    G: list = _per_class(64, 64, 64, 64, 64, 64, 64, 64)
    H: list = _per_class(0, 0, 0, 0, 40, 40, 40, 40)
    alpha_shift: list = _per_class(0, 0, 0, 0, 0, 0, 0, 0)
    lossless: list = _per_class(False, False, False, False, True, True, True, True)
    strict: list = _per_class(False, False, False, False, False, False, False, False)
    quantum: list = _per_class(1, 1, 1, 1, 1, 1, 1, 1)
    cap: list = _per_class(*[CAP_OFF] * CLASSES)
    P: int = 2400
    hyst: int = 8
    gap_timeout_us: int = 4
    plane_down_timeout_us: int = 3

    @classmethod
    def default(cls):
        return cls()

    def copy(self):
        return Config(**{name: (list(value) if isinstance(value, list) else value)
                         for name, value in self.__dict__.items()})

    def total(self):
        return sum(self.G) + self.P + sum(self.H)

    def clamped(self):
        """Copy with every field in its register range and of its register type."""
        result = self.copy()
        for name in PER_CLASS:
            values = getattr(result, name)
            if len(values) != CLASSES:
                raise ValueError(f"{name} needs {CLASSES} entries")
            setattr(result, name, [clamp(name, value) for value in values])
        for name in SCALARS:
            setattr(result, name, clamp(name, getattr(result, name)))
        if result.total() > CELLS:
            raise ValueError(f"sum(G) + P + sum(H) = {result.total()} exceeds {CELLS}")
        return result


def clamp(name, value):
    if name in ("lossless", "strict"):
        return bool(value)
    if name == "hyst":
        return int(value) & 0xFF
    if name == "cap":
        value = int(value)
        return value if 0 <= value < CAP_OFF else CAP_OFF
    low, high = RANGES[name]
    return min(max(int(value), low), high)


# REGISTER NAMES

_KEY = re.compile(r"^([A-Za-z_]+?)\[?(\d)?\]?$")


def register_key(name, index=None):
    """Canonical register name: "P", "hyst", "G7", "alpha_shift3"."""
    if isinstance(name, tuple):
        name, index = name
    match = _KEY.match(str(name))
    if not match:
        raise KeyError(f"unknown register {name!r}")
    base, digit = match.group(1), match.group(2)
    if digit is not None:
        if index is not None:
            raise KeyError(f"register {name!r} given two indices")
        index = int(digit)
    if base in SCALARS and index is None:
        return base
    if base in PER_CLASS and index is not None and 0 <= int(index) < CLASSES:
        return f"{base}{int(index)}"
    raise KeyError(f"unknown register {name!r}" + ("" if index is None else f" index {index}"))


def split_key(key):
    if key in SCALARS:
        return key, None
    return key[:-1], int(key[-1])


def parse_write(write):
    """A write is (name, value), (name, index, value) or ((name, index), value)."""
    if len(write) == 3:
        return register_key(write[0], write[1]), write[2]
    if len(write) == 2:
        return register_key(write[0]), write[1]
    raise ValueError(f"bad register write {write!r}")


class PendingWrites(dict):
    """Pending register rises, keyed by canonical name; lookups accept any spelling."""

    def __contains__(self, key):
        try:
            return dict.__contains__(self, register_key(key))
        except KeyError:
            return False

    def __getitem__(self, key):
        return dict.__getitem__(self, register_key(key))

    def get(self, key, default=None):
        return dict.get(self, register_key(key), default)
