from .casefile import Case, load_case
from .engine import Completion, Packet, TableWrite, run, split_point
from .entry import Entry
from .parser import ParseResult, parse
from .source import DescriptorSource
