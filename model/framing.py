# ============================================================================
# framing.py  Input stream framing and symbol error rules
# ============================================================================

from collections import namedtuple

from srspm_model import ANTENNAS, ELEMENTS

SYMBOL_BEATS = ANTENNAS * ELEMENTS

Beat = namedtuple("Beat", "data user last")
Event = namedtuple("Event", "kind elements")


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------

def pack_element(element):
    i_value, q_value = element
    return ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)


def unpack_element(data):
    i_value = data & 0xFFFF
    q_value = (data >> 16) & 0xFFFF
    return (i_value - 0x10000 if i_value & 0x8000 else i_value,
            q_value - 0x10000 if q_value & 0x8000 else q_value)


def symbol_beats(elements):
    beats = []
    for a in range(ANTENNAS):
        for k in range(ELEMENTS):
            start = 4 if a == 0 and k == 0 else 0
            last = a == ANTENNAS - 1 and k == ELEMENTS - 1
            beats.append(Beat(pack_element(elements[a][k]), a | start, last))
    return beats


def beat_word(beat):
    return (int(beat.last) << 35) | ((beat.user & 7) << 32) | (beat.data & 0xFFFFFFFF)


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

def element_fault(beat, count):
    if (beat.user & 3) != count // ELEMENTS:
        return True
    if beat.last != (count == SYMBOL_BEATS - 1):
        return True
    return False


def frame(beats):
    events = []
    count = None
    elements = None
    for beat in beats:
        start = bool(beat.user & 4)
        if count is not None and start:
            # A start mark inside a symbol aborts it, then opens the next symbol.
            events.append(Event("error", None))
            count = None
        if count is None:
            if not start:
                continue
            count = 0
            elements = [[] for _ in range(ANTENNAS)]
        if element_fault(beat, count):
            # The faulty element is discarded, even when it carries the start mark.
            events.append(Event("error", None))
            count = None
            continue
        elements[count // ELEMENTS].append(unpack_element(beat.data))
        count += 1
        if count == SYMBOL_BEATS:
            events.append(Event("measure", elements))
            count = None
    return events
