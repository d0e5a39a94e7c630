#!/usr/bin/env python3
"""Computes the released records of a testbench trace and compares them with the bench's."""

import sys

TAGS = 512
FIELDS = 4
META_QUARTERS = 4

ALLOC, QUAR, DONE = "alloc", "quarantine", "done"


def hamming_positions(width):
    positions = []
    position = 3
    while len(positions) < width:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


class Secded:
    """Extended Hamming code as the interface's ECC section describes it."""

    def __init__(self, width):
        self.width = width
        self.positions = hamming_positions(width)
        self.checks = max(self.positions).bit_length()
        self.highest = max(self.positions)

    def check_bits(self, data):
        value = 0
        for i in range(self.checks):
            parity = 0
            for j, position in enumerate(self.positions):
                if position >> i & 1:
                    parity ^= data >> j & 1
            value |= parity << i
        return value

    def encode(self, data):
        check = self.check_bits(data)
        word = data | check << self.width
        parity = bin(word).count("1") & 1
        return word | parity << (self.width + self.checks)

    def decode(self, word):
        """Returns (data, corrected, uncorrectable)."""
        mask = (1 << self.width) - 1
        data = word & mask
        stored = word >> self.width & ((1 << self.checks) - 1)
        syndrome = stored ^ self.check_bits(data)
        overall = bin(word & ((1 << (self.width + self.checks + 1)) - 1)).count("1") & 1
        if overall:
            if syndrome > self.highest:
                return data, False, True
            if syndrome in self.positions:
                data ^= 1 << self.positions.index(syndrome)
            return data, True, False
        return data, False, syndrome != 0


META_CODE = Secded(56)
FIELD_CODE = Secded(24)
FIELD_WORD = 30


class Packet:
    def __init__(self, seq, tag, mask, meta, cycle):
        self.seq = seq
        self.tag = tag
        self.mask = mask
        self.meta = meta
        self.admitted = cycle
        self.waiting = mask
        self.arrivals = []          # (cycle, port, ret, flips, flip_memory)
        self.meta_flips = [0] * META_QUARTERS
        self.state = ALLOC
        self.quarantine = 0
        self.released = None


def updates_of(ret):
    """Updates that count: update 1 is ignored when it names the field of update 0."""
    updates = []
    if ret["u0v"]:
        updates.append((ret["u0f"], ret["u0d"]))
    if ret["u1v"] and not (ret["u0v"] and ret["u1f"] == ret["u0f"]):
        updates.append((ret["u1f"], ret["u1d"]))
    return updates


def apply(valid, prio, ret):
    """Fields that one return writes, both updates judged against the state before it."""
    written = {}
    for field, data in updates_of(ret):
        if not valid[field] or ret["prio"] > prio[field]:
            written[field] = data
    for field in written:
        valid[field] = True
        prio[field] = ret["prio"]
    return written


def merge(arrivals):
    """Field valid bits, values and stored flips after the given returns."""
    valid = [False] * FIELDS
    prio = [0] * FIELDS
    value = [0] * FIELDS
    flips = [0] * FIELDS
    for _, _, ret, word_flips, flip_memory in arrivals:
        for field, data in apply(valid, prio, ret).items():
            value[field] = data
            flips[field] = 0
            if flip_memory is not None and field // 2 == flip_memory:
                flips[field] = word_flips >> (FIELD_WORD * (field % 2)) & ((1 << FIELD_WORD) - 1)
    return valid, value, flips


def written_fields(arrivals, ret):
    valid = [False] * FIELDS
    prio = [0] * FIELDS
    for _, _, earlier, _, _ in arrivals:
        apply(valid, prio, earlier)
    return set(apply(valid, prio, ret))


class Model:
    def __init__(self):
        self.errors = []
        self.packets = {}
        self.order = []             # sequence numbers not yet released
        self.owner = {}
        self.next_tag = 0
        self.epochs = []            # [start, end, timeout, defaults]
        self.injection = None
        self.late = 0
        self.proto = 0
        self.proto_maybe = 0
        self.ecc = {(bank, kind): [0, 0] for bank in range(4) for kind in range(2)}
        self.records = 0
        self.returns = 0
        self.previous_release = None
        self.links = [(0, False)]   # (cycle, release link up as the hub registers it), from that cycle on
        self.drop_first = None
        self.take_drop = None

    def error(self, cycle, text):
        self.errors.append("MISMATCH cycle %d: %s" % (cycle, text))

    # CONFIGURATION
    def epoch(self, start, previous_until, timeout, defaults):
        if self.epochs:
            self.epochs[-1][1] = previous_until
        self.epochs.append([start, 1 << 40, timeout, defaults])

    def epochs_in(self, first, last):
        return [e for e in self.epochs if e[0] <= last and e[1] >= first]

    # TIMER CYCLES
    def link(self, cycle, block_up, receiver_before):
        up = bool(block_up and receiver_before)
        if not up and self.links[-1][1] and self.drop_first is None:
            self.drop_first = cycle - 1
        self.links.append((cycle, up))

    def timer_counts(self, cycle):
        """The head-of-line timer counts in every cycle."""
        return True

    def earliest_expiry(self, start, last):
        """First cycle after start in which a time-out order is possible: a counted cycle in
        which the head has waited a nonzero TIMEOUT in force then. None if there is none."""
        epochs = self.epochs_in(start, last)
        waited = 0
        for cycle in range(start + 1, last + 1):
            if not self.timer_counts(cycle):
                continue
            waited += 1
            values = [e[2] for e in epochs if e[0] <= cycle <= e[1] and e[2]]
            if values and waited >= min(values):
                return cycle
        return None

    # STIMULUS
    def admit(self, cycle, seq, tag, mask, meta):
        if tag != self.next_tag:
            self.error(cycle, "tag %d admitted, expected %d" % (tag, self.next_tag))
        self.next_tag = (tag + 1) % TAGS
        previous = self.owner.get(tag)
        if previous is not None:
            old = self.packets[previous]
            if old.state == ALLOC and old.waiting:
                self.error(cycle, "tag %d reissued while its packet waits for lookups" % tag)
            old.state = DONE
        packet = Packet(seq, tag, mask, meta, cycle)
        if self.injection and self.injection["kind"] == 0 and self.injection["bank"] == tag % 4:
            packet.meta_flips[self.injection["memory"]] = self.injection["word"] & ((1 << 63) - 1)
            self.injection = None
        self.packets[seq] = packet
        self.owner[tag] = seq
        self.order.append(seq)

    def ret(self, cycle, port, ret, link):
        self.returns += 1
        if link == 2:
            self.proto_maybe += 1
            return
        if link == 1:
            self.proto += 1
            return
        seq = self.owner.get(ret["tag"])
        if seq is None:
            self.proto += 1
            return
        packet = self.packets[seq]
        if packet.state == ALLOC:
            if not packet.waiting >> port & 1:
                self.proto += 1
                return
            flips, flip_memory = 0, None
            injection = self.injection
            if injection and injection["kind"] == 1 and injection["bank"] == ret["tag"] % 4:
                written = written_fields(packet.arrivals, ret)
                if any(field // 2 == injection["memory"] for field in written):
                    flips, flip_memory = injection["word"], injection["memory"]
                    self.injection = None
            packet.arrivals.append((cycle, port, ret, flips, flip_memory))
            packet.waiting &= ~(1 << port)
        elif packet.state == QUAR:
            if packet.quarantine >> port & 1:
                self.late += 1
                packet.quarantine &= ~(1 << port)
                if not packet.quarantine:
                    packet.state = DONE
            else:
                self.proto += 1
        else:
            self.proto += 1

    def inject(self, bank, kind, memory, bit_a, bit_b, two):
        word = 1 << bit_a
        if two:
            word |= 1 << bit_b
        self.injection = {"bank": bank, "kind": kind, "memory": memory, "word": word}

    def reset(self):
        for seq in self.order:
            self.packets[seq].state = DONE
        for packet in self.packets.values():
            if packet.state == QUAR:
                packet.state = DONE
        self.order = []
        self.owner = {}
        self.next_tag = 0
        self.injection = None
        self.late = self.proto = self.proto_maybe = 0
        for key in self.ecc:
            self.ecc[key] = [0, 0]
        self.previous_release = None

    # RECORDS
    def release(self, cycle, status, data):
        self.records += 1
        if not self.order:
            self.error(cycle, "record for tag %d with no packet outstanding" % (status & 0x1FF))
            return
        packet = self.packets[self.order.pop(0)]
        packet.released = cycle
        tag = status & 0x1FF
        timed_out = status >> 9 & 1
        pending = status >> 10 & 7
        field_valid = status >> 13 & 15
        corrected = status >> 17 & 1
        uncorrectable = status >> 18 & 1
        if tag != packet.tag:
            self.error(cycle, "record for tag %d, expected tag %d" % (tag, packet.tag))
            return

        merged = packet.mask & ~pending
        if pending & ~packet.mask:
            self.error(cycle, "tag %d pending %s outside mask %s" % (tag, bin(pending), bin(packet.mask)))
        if not timed_out and (pending or packet.waiting):
            self.error(cycle, "tag %d released complete with lookups missing" % tag)
        count = None
        seen = 0
        for index in range(len(packet.arrivals) + 1):
            if seen == merged:
                count = index
                break
            if index < len(packet.arrivals):
                seen |= 1 << packet.arrivals[index][1]
        if count is None:
            self.error(cycle, "tag %d merged lookups %s are not its first returns" % (tag, bin(merged)))
            count = 0
        valid, value, flips = merge(packet.arrivals[:count])

        expected_valid = sum(1 << f for f in range(FIELDS) if valid[f])
        if field_valid != expected_valid:
            self.error(cycle, "tag %d field valid %s, expected %s" % (tag, bin(field_valid), bin(expected_valid)))

        meta = 0
        meta_corrected = meta_uncorrectable = False
        for quarter in range(META_QUARTERS):
            stored = META_CODE.encode(packet.meta >> (56 * quarter) & ((1 << 56) - 1)) ^ packet.meta_flips[quarter]
            part, was_corrected, was_uncorrectable = META_CODE.decode(stored)
            meta |= part << (56 * quarter)
            meta_corrected |= was_corrected
            meta_uncorrectable |= was_uncorrectable
        if data & ((1 << 224) - 1) != meta:
            self.error(cycle, "tag %d metadata %056x, expected %056x" % (tag, data & ((1 << 224) - 1), meta))

        result_corrected = result_uncorrectable = False
        candidates = self.epochs_in(cycle - 16, cycle)
        for field in range(FIELDS):
            seen_value = data >> (224 + 24 * field) & 0xFFFFFF
            if valid[field]:
                stored = FIELD_CODE.encode(value[field]) ^ flips[field]
                expected, was_corrected, was_uncorrectable = FIELD_CODE.decode(stored)
                result_corrected |= was_corrected
                result_uncorrectable |= was_uncorrectable
                if seen_value != expected:
                    self.error(cycle, "tag %d field %d = %06x, expected %06x" % (tag, field, seen_value, expected))
            elif not any(e[3][field] == seen_value for e in candidates):
                self.error(cycle, "tag %d unwritten field %d = %06x, not a default action in force"
                           % (tag, field, seen_value))
        expected_corrected = meta_corrected or result_corrected
        expected_uncorrectable = meta_uncorrectable or result_uncorrectable
        if (corrected, uncorrectable) != (int(expected_corrected), int(expected_uncorrectable)):
            self.error(cycle, "tag %d ECC flags %d %d, expected %d %d" % (tag, corrected, uncorrectable,
                                                                      expected_corrected, expected_uncorrectable))
        bank = tag % 4
        self.ecc[(bank, 0)][0] += meta_corrected
        self.ecc[(bank, 0)][1] += meta_uncorrectable
        self.ecc[(bank, 1)][0] += result_corrected
        self.ecc[(bank, 1)][1] += result_uncorrectable

        # A time-out comes no earlier than the earliest order. The head changes two cycles
        # ahead of the record before, or before a receiver drop that held that record.
        head = packet.admitted
        if self.previous_release is not None:
            take = self.previous_release - 2
            if self.take_drop is not None:
                take = min(take, self.take_drop - 1)
            head = max(head, take)
        self.take_drop, self.drop_first = self.drop_first, None
        if timed_out:
            expiry = self.earliest_expiry(head, cycle)
            if expiry is None:
                self.error(cycle, "tag %d timed out %d cycles after it became the head, before any TIMEOUT in force"
                           % (tag, cycle - head))
            elif count < len(packet.arrivals) and packet.arrivals[count][0] < expiry - 8:
                self.error(cycle, "tag %d dropped a return that reached the pins %d cycles before the earliest order"
                           % (tag, expiry - packet.arrivals[count][0]))
        self.previous_release = cycle

        if timed_out:
            self.late += len(packet.arrivals) - count
            packet.quarantine = pending & packet.waiting
            packet.state = QUAR if packet.quarantine else DONE
        else:
            packet.state = DONE

    def count(self, cycle, name, values):
        if name == "LATE":
            if values[0] != min(self.late, 0xFFFF):
                self.error(cycle, "LATE_COUNT %d, expected %d" % (values[0], self.late))
        elif name == "PROTO":
            high = self.proto + self.proto_maybe
            if not self.proto <= values[0] <= high:
                self.error(cycle, "PROTO_COUNT %d, expected %d to %d" % (values[0], self.proto, high))
        elif name.startswith("ECC"):
            key = (int(name[3]), int(name[4]))
            if list(values) != [min(v, 0xFFFF) for v in self.ecc[key]]:
                self.error(cycle, "ECC count bank %d kind %d is %s, expected %s" % (key[0], key[1], values,
                                                                                    self.ecc[key]))


def run(lines):
    model = Model()
    cycle = 0
    for number, line in enumerate(lines, 1):
        if not line.startswith("TR "):
            continue
        fields = line.split()
        kind = fields[1]
        try:
            if kind == "ADM":
                cycle = int(fields[2])
                model.admit(cycle, int(fields[3]), int(fields[4]), int(fields[5]), int(fields[6], 16))
            elif kind == "RET":
                cycle = int(fields[2])
                ret = {
                    "tag": int(fields[4]), "prio": int(fields[5]),
                    "u0v": int(fields[6]), "u0f": int(fields[7]), "u0d": int(fields[8], 16),
                    "u1v": int(fields[9]), "u1f": int(fields[10]), "u1d": int(fields[11], 16),
                }
                model.ret(cycle, int(fields[3]), ret, int(fields[12]))
            elif kind == "REL":
                cycle = int(fields[2])
                model.release(cycle, int(fields[3], 16), int(fields[4], 16))
            elif kind == "EPOCH":
                model.epoch(int(fields[2]), int(fields[3]), int(fields[4]),
                            [int(value, 16) for value in fields[5:9]])
            elif kind == "LINK":
                model.link(int(fields[2]), int(fields[3]), int(fields[4]))
            elif kind == "INJ":
                model.inject(*(int(value) for value in fields[3:9]))
            elif kind == "RESET":
                model.reset()
            elif kind == "COUNT":
                model.count(cycle, fields[2], [int(value) for value in fields[3:]])
        except (IndexError, ValueError) as problem:
            model.error(cycle, "line %d unreadable (%s): %s" % (number, problem, line.strip()))
    return model


def main():
    if len(sys.argv) != 2:
        print("usage: lrm_ref.py TRACE")
        return 2
    with open(sys.argv[1]) as trace:
        lines = trace.readlines()
    model = run(lines)
    if not any(line.startswith("TR END") for line in lines):
        model.errors.append("MISMATCH trace has no end line, so the run did not finish")
    for text in model.errors[:20]:
        print(text)
    if model.errors:
        print("MODEL FAIL %d mismatches over %d records" % (len(model.errors), model.records))
        return 1
    print("MODEL PASS %d records, %d returns" % (model.records, model.returns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
