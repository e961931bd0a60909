"""Frame ring in SDRAM at record level, and the count of lost frames."""

MAGIC = 0xA1F5
TYPE_ROW = 1
TYPE_TRAILER = 2
ROW_PAGES = 480
SLOT_PAGES = ROW_PAGES + 1
SKIP_MARK = [0]


class FrameRing:
    """Writer and reader of the frame ring.

    ``memory`` maps a page number to the words written there. It survives
    ``reset()`` (an sdram-domain reset) and may be shared with a new ring to
    model a board reset, because the SDRAM keeps its contents.
    """

    def __init__(self, slots=68, memory=None, epoch=0):
        self.slots = slots
        self.memory = {} if memory is None else memory
        self.epoch = epoch
        self.reset()

    def reset(self):
        """Empty the ring; the writer then discards records up to row 0 of a new frame."""
        self.frames = []            # slot use in ring order, oldest first
        self.alloc = 0
        self.open = None
        self.dropping = None
        self.resync = True

    def core_reset(self):
        """The open frame is closed and the numbering restarts."""
        self.open = None
        self.dropping = None
        self.epoch += 1

    # WRITER
    def write(self, record):
        kind, number, row = record[0] & 0xFF, record[1], record[2] & 0xFFFF
        if record[0] >> 16 != MAGIC or kind not in (TYPE_ROW, TYPE_TRAILER) or (kind == TYPE_ROW and row >= ROW_PAGES):
            return
        first_row = kind == TYPE_ROW and row == 0
        if self.resync and not first_row:
            self.dropping, self.open = number, None
            return
        self.resync = False
        if self.dropping == number:
            return
        frame = self.open
        if frame is None or frame["number"] != number or (kind == TYPE_ROW and row < frame["rows_end"]):
            self.open = None
            if len(self.frames) == self.slots:
                self.dropping = number
                return
            frame = dict(slot=self.alloc, number=number, epoch=self.epoch, rows_end=0, trailer=False,
                         read_page=0, closed=False)
            self.alloc = (self.alloc + 1) % self.slots
            self.frames.append(frame)
            self.open = frame
            self.dropping = None
        base = frame["slot"] * SLOT_PAGES
        if kind == TYPE_TRAILER:
            self.memory[base + ROW_PAGES] = list(record)
            frame["trailer"] = True
            self.open = None
            return
        # rows that never arrived get a skip mark, so no older page is read
        for skipped in range(frame["rows_end"], row):
            self.memory[base + skipped] = list(SKIP_MARK)
        self.memory[base + row] = list(record)
        frame["rows_end"] = row + 1

    # READER
    def read(self):
        """Every record the reader can send now, as (epoch, words)."""
        sent = []
        while self.frames:
            frame = self.frames[0]
            base = frame["slot"] * SLOT_PAGES
            pages = [base + p for p in range(frame["read_page"], frame["rows_end"])]
            frame["read_page"] = frame["rows_end"]
            finished = frame is not self.open
            if finished and frame["trailer"]:
                pages.append(base + ROW_PAGES)
            for page in pages:
                words = self.memory.get(page, SKIP_MARK)
                kind = TYPE_TRAILER if page == base + ROW_PAGES else TYPE_ROW
                if len(words) > 1 and words[0] == (MAGIC << 16 | kind) and words[1] == frame["number"]:
                    sent.append((frame["epoch"], list(words)))
            if not finished:
                break
            self.frames.pop(0)
        return sent


def dropped_frames(delivered, epoch):
    """DROPPED_FRAMES from the trailers the bridge took, in order, as (epoch, frame number).

    Frames leave in number order, so the numbers that the taken trailers of
    the current epoch skip are the lost frames, each counted once.
    """
    count = 0
    last = None
    for trailer_epoch, number in delivered:
        base = last[1] if last is not None and last[0] == trailer_epoch else 0
        if trailer_epoch == epoch and number > base:
            count += number - base - 1
        last = (trailer_epoch, number)
    return count & 0xFFFF
