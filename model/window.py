"""Lane window records, strobe answers and drop rules"""

from dataclasses import dataclass


@dataclass
class Record:
    tag: int
    symbol: int
    length: int
    complete: bool = True


def tag_older(a, b):
    """Slot tag a is older than b, modulo 256."""
    return 1 <= (b - a) % 256 <= 127


def record_older(record, tag, symbol):
    if record.tag == tag:
        return record.symbol < symbol
    return tag_older(record.tag, tag)


class LaneWindow:
    """Records of one lane in write order; timing is left to the caller."""

    def __init__(self):
        self.records = []
        self.misses = 0
        self.dropped = []
        self.last_request = None

    def passed(self, tag, symbol):
        """The symbol is at or older than the last strobe that the lane took."""
        if self.last_request is None:
            return False
        if (tag, symbol) == self.last_request:
            return True
        return record_older(Record(tag, symbol, 0), *self.last_request)

    def write(self, tag, symbol, length, complete=True):
        # A symbol that a strobe has passed is discarded as it is written
        if self.passed(tag, symbol):
            self.dropped.append(Record(tag, symbol, length, complete))
            return
        self.records.append(Record(tag, symbol, length, complete))

    def finish(self, tag, symbol):
        for record in self.records:
            if (record.tag, record.symbol) == (tag, symbol):
                record.complete = True

    def strobe(self, tag, symbol):
        """Return the record that is read out, or None for a miss."""
        self.last_request = (tag, symbol)

        # Drop every older record, wherever it stands
        self.dropped.extend(record for record in self.records if record_older(record, tag, symbol))
        self.records = [record for record in self.records if not record_older(record, tag, symbol)]

        # Read out a held record of the symbol
        for index, record in enumerate(self.records):
            if (record.tag, record.symbol) == (tag, symbol):
                self.records.pop(index)
                if record.complete:
                    return record
                # A symbol asked for before it is complete is freed, and its
                # remaining REs are never written.
                self.dropped.append(record)
                break
        self.misses += 1
        return None
