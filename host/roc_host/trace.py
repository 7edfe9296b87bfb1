EVENTS = {
    0x11: "frame start",
    0x12: "frame end",
    0x13: "frame end and start",
    0x14: "frame drop",
    0x21: "half take",
    0x22: "half release",
    0x23: "image abandon",
    0x31: "link locked",
    0x32: "link lost",
    0x33: "link realigned",
    0x41: "lane frame commit",
    0x42: "lane switch",
    0xF1: "host trigger",
}
SOURCES = {0x1: "frame store", 0x2: "crossbar", 0x3: "links", 0x4: "lanes", 0xF: "trace"}
STATES = {0: "idle", 1: "armed", 2: "triggered", 3: "done"}
CORE_PERIOD_NS = 20


def mask_list(mask):
    return [bit for bit in range(16) if mask >> bit & 1]


def decode_entry(words):
    """One 72-bit entry from its three TRACE_DATA words."""
    payload = words[0]
    code = words[1] & 0xFF
    timestamp = (words[2] & 0xFF) << 24 | words[1] >> 8
    event = {
        "time": timestamp,
        "code": code,
        "source": SOURCES.get(code >> 4, f"source {code >> 4:#x}"),
        "event": EVENTS.get(code, f"unknown {code:#04x}"),
        "payload": payload,
    }
    if code in (0x11, 0x13):
        event["started"] = mask_list(payload & 0xFFFF)
    if code in (0x12, 0x13):
        event["completed"] = mask_list(payload >> 16)
    if code == 0x14:
        event["frame"] = payload & 0xFFFF
    if code in (0x22, 0x23):
        event["conflicts"] = payload & 0xFFFF
    if code in (0x31, 0x32, 0x33):
        event["links"] = mask_list(payload & 0xFFFF)
    if code == 0x41:
        event["lanes"] = [bit for bit in range(12) if payload >> bit & 1]
    if code == 0x42:
        event["logical"] = payload >> 28
        event["physical"] = payload >> 24 & 0xF
        event["number"] = payload & 0xFFFFFF
    return event


def decode(words):
    return [decode_entry(words[index:index + 3]) for index in range(0, len(words) - 2, 3)]


def describe(event):
    details = []
    for key in ("started", "completed", "links", "lanes"):
        if key in event:
            details.append(f"{key} {','.join(str(item) for item in event[key]) or '-'}")
    for key in ("frame", "conflicts", "logical", "physical", "number"):
        if key in event:
            details.append(f"{key} {event[key]}")
    return " ".join(details)
