from alphard.ring import FrameRing, dropped_frames, MAGIC, TYPE_ROW, TYPE_TRAILER


def row(number, y):
    return [MAGIC << 16 | TYPE_ROW, number, y, 0, 0, 0, 0, 0, number * 1000 + y]


def trailer(number):
    return [MAGIC << 16 | TYPE_TRAILER, number, 0, 0, 0, 0, 0, 0]


def send(ring, number, rows=6, skip=()):
    for y in range(rows):
        if y not in skip:
            ring.write(row(number, y))
    ring.write(trailer(number))


def sent_rows(records):
    return [(words[1], words[2]) if words[0] & 0xFF == TYPE_ROW else (words[1], "trailer")
            for _, words in records]


def test_rows_and_trailer_in_order():
    ring = FrameRing(slots=3)
    send(ring, 1)
    assert sent_rows(ring.read()) == [(1, y) for y in range(6)] + [(1, "trailer")]


def test_stale_page_after_board_reset():
    memory = {}
    ring = FrameRing(slots=3, memory=memory)
    send(ring, 1)
    ring.read()
    # board reset: the SDRAM keeps its pages, frame numbers start again
    ring = FrameRing(slots=3, memory=memory, epoch=1)
    send(ring, 1, skip=(2,))
    assert sent_rows(ring.read()) == [(1, y) for y in (0, 1, 3, 4, 5)] + [(1, "trailer")]


def test_stale_page_of_a_frame_opened_late():
    memory = {}
    ring = FrameRing(slots=1, memory=memory)
    send(ring, 7)
    ring.read()
    send(ring, 7, skip=(0, 1))
    assert sent_rows(ring.read()) == [(7, y) for y in (2, 3, 4, 5)] + [(7, "trailer")]


def test_full_ring_then_sdram_reset_counts_each_frame_once():
    ring = FrameRing(slots=3)
    delivered = []
    for number in (1, 2, 3):
        send(ring, number)
    for y in range(3):                      # frame 4 finds the ring full
        ring.write(row(4, y))
    ring.reset()                            # sdram reset inside frame 4
    for y in range(3, 6):
        ring.write(row(4, y))
    ring.write(trailer(4))
    send(ring, 5)
    delivered += [(epoch, words[1]) for epoch, words in ring.read() if words[0] & 0xFF == TYPE_TRAILER]
    assert delivered == [(0, 5)]
    assert dropped_frames(delivered, epoch=0) == 4


def test_lost_trailer_counts_when_the_next_arrives():
    assert dropped_frames([(1, 1), (1, 2), (1, 4)], epoch=1) == 1
    assert dropped_frames([(1, 1), (1, 2)], epoch=1) == 0


def test_core_reset_starts_a_new_numbering():
    # frames 5 and 7 of the old numbering leave after the core reset and do
    # not count; frames 1 and 2 of the new one are lost before frame 3
    assert dropped_frames([(1, 4), (1, 5), (1, 7), (2, 3)], epoch=2) == 2
    ring = FrameRing(slots=3, epoch=1)
    ring.write(row(8, 0))
    ring.core_reset()
    send(ring, 1)
    records = ring.read()
    assert [epoch for epoch, _ in records] == [1] + [2] * 7
