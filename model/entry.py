from dataclasses import dataclass

# SPLIT MODES
MODE_NONE = 0
MODE_L2 = 1
MODE_L3 = 2
MODE_L4 = 3
MODE_INNER_L4 = 4
MODE_FIXED = 5

# FIELD LAYOUT (name, low bit, width)
FIELDS = (
    ("mode", 0, 3),
    ("tph_en", 3, 1),
    ("fixed_offset", 4, 8),
    ("threshold", 12, 8),
    ("hdr_stash", 20, 8),
    ("pay_stash", 28, 14),
    ("steer", 42, 8),
    ("reserved", 50, 14),
)


@dataclass(frozen=True)
class Entry:
    mode: int = MODE_NONE
    tph_en: int = 0
    fixed_offset: int = 0
    threshold: int = 0
    hdr_stash: int = 0
    pay_stash: int = 0
    steer: int = 0
    reserved: int = 0

    def __post_init__(self):
        for name, _, width in FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"table field {name} = {value} does not fit in {width} bits")

    @classmethod
    def from_word(cls, word):
        if not 0 <= word < (1 << 64):
            raise ValueError(f"table entry {word:#x} is wider than 64 bits")
        return cls(**{name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS})

    @classmethod
    def from_json(cls, value):
        if isinstance(value, int):
            return cls.from_word(value)
        if isinstance(value, str):
            return cls.from_word(int(value, 0))
        unknown = set(value) - {name for name, _, _ in FIELDS}
        if unknown:
            raise ValueError(f"unknown table fields {sorted(unknown)}")
        return cls(**value)

    def word(self):
        result = 0
        for name, low, _ in FIELDS:
            result |= getattr(self, name) << low
        return result

    def split_mode(self):
        # Modes 6 and 7 act as none.
        return self.mode if self.mode <= MODE_FIXED else MODE_NONE
