import json
from dataclasses import dataclass

from .engine import Packet, TableWrite, run
from .entry import Entry
from .source import DescriptorSource

CASE_KEYS = {"generated", "name", "description", "window", "table", "source", "events"}


@dataclass
class Case:
    name: str
    description: str
    window: int
    table: dict
    source_json: dict
    events: list

    def source(self):
        return DescriptorSource.from_json(self.source_json)

    def run(self):
        return run(self.events, self.table, self.source(), self.window)


def _event(value, position):
    if "table" in value:
        write = value["table"]
        return TableWrite(int(write["queue"]), Entry.from_json(write["entry"]))
    if "data" not in value or "queue" not in value:
        raise ValueError(f"event {position} is neither a packet nor a table write")
    return Packet(int(value["queue"]), bytes.fromhex(value["data"]), value.get("note", ""))


def load_case(path):
    with open(path) as handle:
        value = json.load(handle)
    unknown = set(value) - CASE_KEYS
    if unknown:
        raise ValueError(f"{path}: unknown keys {sorted(unknown)}")
    return Case(
        name=value.get("name", str(path)),
        description=value.get("description", ""),
        window=int(value.get("window", 128)),
        table={int(queue): Entry.from_json(entry) for queue, entry in value.get("table", {}).items()},
        source_json=value.get("source", {}),
        events=[_event(event, position) for position, event in enumerate(value["events"])],
    )
