#!/usr/bin/env python3
"""Mimas-WDF reference model"""

import argparse
import json
import sys
from dataclasses import dataclass, field

BEAT_BYTES = 32
SLOT_BEATS = 8
SLOT_BYTES = BEAT_BYTES * SLOT_BEATS
PAGE_BYTES = 4096
POOL_SLOTS = 128
MAX_LENGTH = 1_048_544
MAX_DEPTH = 16
MAX_QUOTA = 128

STATUS_GOOD = 0
STATUS_POISONED = 1
STATUS_PARITY = 2
STATUS_QUEUE_PAIR = 3
STATUS_TAG_IN_USE = 4
STATUS_ALIGNMENT = 5

CAUSE_QP_PARITY = 1
CAUSE_NO_READ = 2
CAUSE_LAST_MISMATCH = 3


def host_byte(address, seed=0):
    """Byte of the default host memory pattern at an address."""
    value = address ^ (address >> 8) ^ (address >> 16) ^ (address >> 24) ^ seed
    return (value * 0x1F + 0x5A) & 0xFF


def byte_parity(data):
    """Even parity bits of a byte string, bit i for byte i."""
    parity = 0
    for i, byte in enumerate(data):
        parity |= (bin(byte).count("1") & 1) << i
    return parity


def split_reads(address, length, quota):
    """Reads (address, length) of one command at a fixed quota, in the order they are sent."""
    reads = []
    if quota == 0:
        return reads
    while length > 0:
        to_boundary = PAGE_BYTES - address % PAGE_BYTES
        size = min(length, to_boundary)
        count = -(-size // SLOT_BYTES)
        need = min(count, quota)
        size = min(size, need * SLOT_BYTES)
        reads.append((address, size))
        address += size
        length -= size
    return reads


@dataclass
class Command:
    index: int
    tag: int
    qp: int
    address: int
    length: int
    key: int
    remaining: int = 0
    next_address: int = 0
    outstanding: int = 0
    last_issued: bool = False
    poisoned: bool = False
    landed_bytes: int = 0
    drained: list = field(default_factory=list)


@dataclass
class Read:
    command: Command
    address: int
    length: int
    last_read: bool
    received: int = 0
    stored: list = field(default_factory=list)

    @property
    def beats(self):
        return self.length // BEAT_BYTES


class Block:
    """Transaction-level model of one Mimas-WDF instance.

    The drain and completion ports are taken as always ready, so a slot returns to the pool as soon as its
    piece lands, and a completion leaves (and frees its tag) as soon as its command's last read lands.
    """

    def __init__(self, num_qp=64, seed=0, memory=None):
        self.num_qp = num_qp
        self.seed = seed
        self.memory = memory or {}
        self.descriptors = {}
        self.descriptor_order = []
        self.completions = []
        self.drained = {}
        self.beat_outcomes = []
        self.reset()

    # Core reset

    def reset(self):
        self.depth = [0] * self.num_qp
        self.quota = [0] * self.num_qp
        self.tags_in_use = {}
        self.pending = [[] for _ in range(self.num_qp)]
        self.reads = [[] for _ in range(self.num_qp)]
        self.outstanding = [0] * self.num_qp
        self.held = [0] * self.num_qp
        self.pool = POOL_SLOTS
        self.reserved = None
        self.round_robin = 0
        self.fatal = False
        self.status_bits = 0
        self.counters = {"DISCARDED": 0, "REJECTED": 0, "RSP_PARITY_ERRORS": 0, "ECC_UNCORRECTABLE": 0}

    def read_memory(self, address, length):
        return bytes(self.memory.get(a, host_byte(a, self.seed)) for a in range(address, address + length))

    # Register ring

    def configure(self, qp, depth=None, quota=None):
        if qp >= self.num_qp:
            return
        if depth is not None:
            self.depth[qp] = min(depth, MAX_DEPTH)
        if quota is not None:
            self.quota[qp] = min(quota, MAX_QUOTA)
        self.schedule()

    # Command intake, checks in the order of the interface

    def command(self, index, tag, qp, address, length, key=0, parity_error=False):
        if parity_error:
            status = STATUS_PARITY
        elif qp >= self.num_qp:
            status = STATUS_QUEUE_PAIR
        elif tag in self.tags_in_use:
            status = STATUS_TAG_IN_USE
        elif length == 0 or length % BEAT_BYTES or address % BEAT_BYTES or length > MAX_LENGTH:
            status = STATUS_ALIGNMENT
        else:
            status = None
        if status is not None:
            self.counters["REJECTED"] += 1
            self.completions.append({"command": index, "tag": tag, "qp": qp, "status": status})
            return
        command = Command(index, tag, qp, address, length, key, remaining=length, next_address=address)
        self.tags_in_use[tag] = command
        self.drained[index] = []
        self.pending[qp].append(command)
        self.schedule()

    # Read scheduler: round robin with the pool reservation

    def need(self, qp):
        command = self.pending[qp][0]
        size = min(command.remaining, PAGE_BYTES - command.next_address % PAGE_BYTES)
        return min(-(-size // SLOT_BYTES), self.quota[qp])

    def grant_result(self, qp):
        need = self.need(qp)
        if self.outstanding[qp] >= self.depth[qp] or need == 0 or self.held[qp] + need > self.quota[qp]:
            return "depth or quota"
        if need > self.pool:
            return "pool"
        return "grant"

    def schedule(self):
        while not self.fatal:
            if self.reserved is not None:
                candidates = [self.reserved]
            else:
                candidates = [(self.round_robin + i) % self.num_qp for i in range(self.num_qp)]
                candidates = [q for q in candidates if self.pending[q]]
            progress = False
            for qp in candidates:
                result = self.grant_result(qp)
                if result == "grant":
                    self.grant(qp)
                    self.reserved = None
                    self.round_robin = (qp + 1) % self.num_qp
                    progress = True
                    break
                if result == "pool":
                    self.reserved = qp
                    break
                if self.reserved == qp:
                    self.reserved = None
            if not progress:
                return

    def grant(self, qp):
        command = self.pending[qp][0]
        need = self.need(qp)
        size = min(command.remaining, PAGE_BYTES - command.next_address % PAGE_BYTES, need * SLOT_BYTES)
        last = size == command.remaining
        self.pool -= need
        self.held[qp] += need
        self.outstanding[qp] += 1
        read = Read(command, command.next_address, size, last)
        self.reads[qp].append(read)
        self.descriptor_order.append(qp)
        self.descriptors.setdefault(qp, []).append(
            {"command": command.index, "address": command.next_address, "length": size, "key": command.key})
        command.outstanding += 1
        command.last_issued = last
        command.next_address += size
        command.remaining -= size
        if last:
            self.pending[qp].pop(0)

    # Response tracker, cases in the order of the interface

    def beat(self, qp, last, qp_parity_good=True, data_parity_good=True, data=None):
        if self.fatal:
            self.counters["DISCARDED"] += 1
            return self.outcome("discarded")
        if not qp_parity_good:
            return self.fail(CAUSE_QP_PARITY)
        if qp >= self.num_qp or (not self.reads[qp] and self.quota[qp] == 0):
            self.counters["DISCARDED"] += 1
            return self.outcome("discarded")
        if not self.reads[qp]:
            return self.fail(CAUSE_NO_READ)
        read = self.reads[qp][0]
        if last != (read.received + 1 == read.beats):
            return self.fail(CAUSE_LAST_MISMATCH)

        # Store the beat
        if data is None:
            data = self.read_memory(read.address + read.received * BEAT_BYTES, BEAT_BYTES)
        if not data_parity_good:
            self.counters["RSP_PARITY_ERRORS"] += 1
            read.command.poisoned = True
        read.stored.append((data, not data_parity_good))
        read.received += 1
        if read.received % SLOT_BEATS == 0 or last:
            self.land(qp, read, last)
        if last:
            self.reads[qp].pop(0)
        return self.outcome("stored")

    def respond(self, qp, beats=None, data_parity_errors=()):
        """Correct beats for the head reads of a queue pair: the given number, or the rest of the head read."""
        outcomes = []
        if beats is None:
            beats = self.reads[qp][0].beats - self.reads[qp][0].received if self.reads[qp] else 1
        for _ in range(beats):
            if not self.reads[qp] or self.fatal:
                outcomes.append(self.beat(qp, False))
                continue
            read = self.reads[qp][0]
            position = read.received
            last = position + 1 == read.beats
            offset = read.address - read.command.address + position * BEAT_BYTES
            outcomes.append(self.beat(qp, last, data_parity_good=(offset // BEAT_BYTES) not in data_parity_errors))
        return outcomes

    def outcome(self, text):
        self.beat_outcomes.append(text)
        return text

    def fail(self, cause):
        self.fatal = True
        self.status_bits |= 1 | (1 << cause)
        return self.outcome("fatal %d" % cause)

    # Landing, drain, slot free and completion

    def land(self, qp, read, last):
        piece = read.stored[-(((read.received - 1) % SLOT_BEATS) + 1):]
        command = read.command
        final = last and read.last_read
        for position, (data, poisoned) in enumerate(piece):
            parity = byte_parity(data) ^ (0xFFFFFFFF if poisoned else 0)
            if poisoned:
                self.counters["ECC_UNCORRECTABLE"] += 1
            self.drained[command.index].append({
                "data": data.hex(), "parity": parity, "poisoned": poisoned,
                "last": final and position == len(piece) - 1})
        command.landed_bytes += len(piece) * BEAT_BYTES
        self.pool += 1
        self.held[qp] -= 1
        if last:
            self.outstanding[qp] -= 1
            command.outstanding -= 1
            if command.outstanding == 0 and command.last_issued and not self.fatal:
                status = STATUS_POISONED if command.poisoned else STATUS_GOOD
                self.completions.append({"command": command.index, "tag": command.tag, "qp": command.qp,
                                         "status": status})
                del self.tags_in_use[command.tag]
        self.schedule()


def run_scenario(scenario):
    """Run a scenario (the parsed JSON of a case file) and return the block's observable results."""
    block = Block(num_qp=scenario.get("num_qp", 64), seed=scenario.get("seed", 0))
    for qp, setting in scenario.get("config", {}).items():
        block.configure(int(qp), setting.get("depth"), setting.get("quota"))
    index = 0
    for event in scenario["events"]:
        kind = event["event"]
        if kind == "command":
            block.command(index, event["tag"], event["qp"], event["address"], event["length"],
                          event.get("key", 0), event.get("parity_error", False))
            index += 1
        elif kind == "config":
            block.configure(event["qp"], event.get("depth"), event.get("quota"))
        elif kind == "respond":
            block.respond(event["qp"], event.get("beats"), event.get("data_parity_errors", ()))
        elif kind == "beat":
            block.beat(event["qp"], event["last"], event.get("qp_parity_good", True))
        elif kind == "reset":
            block.reset()
        else:
            raise ValueError("unknown event %r" % kind)
    return {
        "descriptors": {str(qp): items for qp, items in sorted(block.descriptors.items())},
        "descriptor_order": block.descriptor_order,
        "completions": block.completions,
        "drained": block.drained,
        "beat_outcomes": block.beat_outcomes,
        "counters": block.counters,
        "status_bits": block.status_bits,
        "pool": block.pool,
    }


def main():
    parser = argparse.ArgumentParser(description="Run a Mimas-WDF scenario through the reference model.")
    parser.add_argument("scenario", help="scenario file (JSON)")
    parser.add_argument("--data", action="store_true", help="print the drained beats as well")
    arguments = parser.parse_args()
    with open(arguments.scenario) as handle:
        result = run_scenario(json.load(handle))
    if not arguments.data:
        result["drained"] = {index: len(beats) for index, beats in result["drained"].items()}
    json.dump(result, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
