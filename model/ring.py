"""Register ring node, register file and configuration crossing of the ITM block."""

RING_LATENCY = 3
BLOCK_ID = 0x17E1

# Register addresses
ADDR_ID = 0x00
ADDR_COMMIT = 0x0F
ADDR_STATUS = 0x10
ADDR_FRAME_COUNT = 0x11
ADDR_SCENE_CUTS = 0x12
ADDR_LAST_MEAN = 0x13
ADDR_LAST_MAX = 0x14
ADDR_HIST_INDEX = 0x20
ADDR_HIST_OWN_HI = 0x21
ADDR_HIST_OWN_LO = 0x22
ADDR_HIST_PARTNER_HI = 0x23
ADDR_HIST_PARTNER_LO = 0x24
ADDR_LINK_GO = 0x25
ADDR_OWN_CUT = 0x26

# Configuration registers in the order of itm_pkg::cfg_t (name, address, width, reset)
CONFIG_FIELDS = (
    ("linked", 0x01, 1, 0),
    ("zone_width", 0x02, 12, 240),
    ("zone_height", 0x03, 12, 270),
    ("filter_strength", 0x04, 9, 64),
    ("cut_zone_threshold", 0x05, 12, 512),
    ("cut_count_threshold", 0x06, 8, 32),
    ("saturation", 0x07, 8, 80),
    ("highlight_strength", 0x08, 8, 64),
    ("highlight_knee", 0x09, 12, 2048),
    ("epsilon", 0x0A, 16, 256),
    ("gain_low", 0x0B, 16, 2048),
    ("gain_high", 0x0C, 16, 10240),
)
CONFIG_BY_ADDRESS = {address: (name, width) for name, address, width, _ in CONFIG_FIELDS}
DEFAULT_CONFIG = {name: reset for name, _, _, reset in CONFIG_FIELDS}

# STATUS bits
STATUS_COMMIT_PENDING = 0
STATUS_COMMIT_OVERRUN = 1
STATUS_SHORT_BLANK = 2
STATUS_LINK_LATE = 3
STATUS_SCENE_CUT = 4
STATUS_HIST_READY = 5
STATUS_ACCESS_BUSY = 6
STATUS_CLEARABLE = (1 << STATUS_COMMIT_OVERRUN) | (1 << STATUS_SHORT_BLANK) | (1 << STATUS_LINK_LATE)

# Pixel-side status in the order of itm_pkg::status_t (name, width)
STATUS_FIELDS = (
    ("short_blank", 1),
    ("link_late", 1),
    ("scene_cut", 1),
    ("hist_ready", 1),
    ("own_cut", 1),
    ("frame_count", 16),
    ("scene_cuts", 16),
    ("last_mean", 12),
    ("last_max", 12),
)
STATUS_EVENTS = ("short_blank", "link_late")
STATUS_LEVELS = tuple(name for name, _ in STATUS_FIELDS if name not in STATUS_EVENTS)

# Indexed access operations
ACCESS_READ = 0
ACCESS_WRITE = 1
ACCESS_GO = 2


def clamp_field(name, value):
    """Value a configuration register holds after a write of the 16-bit value."""
    if name == "filter_strength":
        return min(value, 256)
    width = dict((n, w) for n, _, w, _ in CONFIG_FIELDS)[name]
    field = value & ((1 << width) - 1)
    if name == "zone_width":
        return max(field, 8)
    if name in ("zone_height", "epsilon"):
        return max(field, 1)
    return field


def pack_fields(values, fields):
    """Packed integer of a struct, first field most significant."""
    bits = 0
    for name, width in fields:
        bits = (bits << width) | (values[name] & ((1 << width) - 1))
    return bits


def unpack_fields(bits, fields):
    values = {}
    for name, width in reversed(fields):
        values[name] = bits & ((1 << width) - 1)
        bits >>= width
    return values


CONFIG_WIDTHS = tuple((name, width) for name, _, width, _ in CONFIG_FIELDS)


def pack_config(config):
    return pack_fields(config, CONFIG_WIDTHS)


def unpack_config(bits):
    return unpack_fields(bits, CONFIG_WIDTHS)


def pack_status(status):
    return pack_fields(status, STATUS_FIELDS)


def unpack_status(bits):
    return unpack_fields(bits, STATUS_FIELDS)


def frame_bytes(read, hop, address, value=0):
    """The four bytes of a ring frame."""
    return [(int(read) << 7) | (hop & 0x7F), address & 0xFF, (value >> 8) & 0xFF, value & 0xFF]


class Histogram:
    """Histogram side of the indexed access: fetches return 0 and writes are recorded."""

    def __init__(self):
        self.partner_writes = []
        self.go_events = []

    def fetch(self, index):
        return 0

    def write_partner(self, index, count):
        self.partner_writes.append((index, count))

    def go(self, cut):
        self.go_events.append(cut)


class RingBlock:
    """Register file, configuration crossing, status crossing and indexed access.

    Events are the register accesses of the ring node and the pixel-side events
    (accepted frame start, pixel reset, status change). Work left to the clock
    domain crossings is done by settle(), one step at a time by step(). With
    settled=True every event is followed by a full settle, which is the behaviour
    when events are far enough apart for each handshake to finish.
    """

    def __init__(self, histogram=None, settled=True):
        self.histogram = histogram if histogram is not None else Histogram()
        self.settled = settled

        # Ring side
        self.ring_in_reset = False
        self.ring_reset_coming = False
        self.staging = dict(DEFAULT_CONFIG)
        self._reset_ring_side()

        # Pixel side
        self.pixel_in_reset = False
        self._reset_pixel_side()
        self.pixel_status = {name: 0 for name, _ in STATUS_FIELDS}

    # Resets

    def _reset_ring_side(self):
        self.shadows = dict(DEFAULT_CONFIG)
        self.staged_valid = False
        self.overrun = False
        self.transfer_open = False
        self.transfer_delivered = False
        self.transfer_applied = False
        self.transfer_reload = False
        self.reload_owed = False
        self.ring_status = {name: 0 for name, _ in STATUS_FIELDS}
        self.hist_index = 0
        self.partner_high = 0
        self.own_count = 0
        self.access_open = False
        self.access_served = False
        self.access_op = ACCESS_READ
        self.access_data = 0
        self.access_response = 0

    def _reset_pixel_side(self):
        self.active = dict(DEFAULT_CONFIG)
        self.pending = None
        self.pending_valid = False
        self.reload_wanted = True
        self.reload_done = False
        self.pending_events = set()
        self.event_levels = {name: 0 for name in STATUS_EVENTS}

    def ring_reset_begin(self):
        # A transfer the pixel side has copied stays pending there, an undelivered one is lost
        self.ring_in_reset = True
        self._reset_ring_side()
        self._after_event()

    def ring_reset_end(self):
        self.ring_in_reset = False
        self._after_event()

    def ring_reset(self):
        self.ring_reset_begin()
        self.ring_reset_end()

    def pixel_reset_begin(self):
        # The ring keeps an open transfer, which the pixel side copies again after its reset
        self.pixel_in_reset = True
        self._reset_pixel_side()
        self.transfer_delivered = False
        self.transfer_applied = False
        if self.access_open:
            self.access_served = False
        self._after_event()

    def pixel_reset_end(self):
        self.pixel_in_reset = False
        self._after_event()

    def pixel_reset(self):
        self.pixel_reset_begin()
        self.pixel_reset_end()

    # Register access from the ring node

    def read(self, address):
        assert not self.ring_in_reset
        if address == ADDR_ID:
            return BLOCK_ID
        if address in CONFIG_BY_ADDRESS:
            return self.shadows[CONFIG_BY_ADDRESS[address][0]]
        if address == ADDR_STATUS:
            return self.status_word()
        if address == ADDR_FRAME_COUNT:
            return self.ring_status["frame_count"]
        if address == ADDR_SCENE_CUTS:
            return self.ring_status["scene_cuts"]
        if address == ADDR_LAST_MEAN:
            return self.ring_status["last_mean"]
        if address == ADDR_LAST_MAX:
            return self.ring_status["last_max"]
        if address == ADDR_HIST_INDEX:
            return self.hist_index
        if address == ADDR_HIST_OWN_HI:
            return self.own_count >> 16
        if address == ADDR_HIST_OWN_LO:
            return self.own_count & 0xFFFF
        if address == ADDR_HIST_PARTNER_HI:
            return self.partner_high
        if address == ADDR_OWN_CUT:
            return self.ring_status["own_cut"]
        return 0

    def status_word(self):
        bits = {
            STATUS_COMMIT_PENDING: self.transfer_open,
            STATUS_COMMIT_OVERRUN: self.overrun,
            STATUS_SHORT_BLANK: self.ring_status["short_blank"],
            STATUS_LINK_LATE: self.ring_status["link_late"],
            STATUS_SCENE_CUT: self.ring_status["scene_cut"],
            STATUS_HIST_READY: self.ring_status["hist_ready"],
            STATUS_ACCESS_BUSY: self.access_open,
        }
        return sum(int(bool(value)) << bit for bit, value in bits.items())

    def write(self, address, value):
        assert not self.ring_in_reset
        value &= 0xFFFF
        if address in CONFIG_BY_ADDRESS:
            name = CONFIG_BY_ADDRESS[address][0]
            self.shadows[name] = clamp_field(name, value)
        elif address == ADDR_COMMIT:
            self.commit()
        elif address == ADDR_STATUS:
            if value & (1 << STATUS_COMMIT_OVERRUN):
                self.overrun = False
            if value & (1 << STATUS_SHORT_BLANK):
                self.ring_status["short_blank"] = 0
            if value & (1 << STATUS_LINK_LATE):
                self.ring_status["link_late"] = 0
        elif address == ADDR_HIST_INDEX:
            if not self.access_open:
                self.hist_index = value & 0x7F
                self._start_access(ACCESS_READ, 0)
        elif address == ADDR_HIST_PARTNER_HI:
            self.partner_high = value & 0xFF
        elif address == ADDR_HIST_PARTNER_LO:
            if not self.access_open:
                self._start_access(ACCESS_WRITE, (self.partner_high << 16) | value)
        elif address == ADDR_LINK_GO:
            if not self.access_open:
                self._start_access(ACCESS_GO, value & 1)
        self._after_event()

    def commit(self):
        # A commit while a transfer is open only sets the overrun bit
        if self.transfer_open:
            self.overrun = True
            return
        self.staging = dict(self.shadows)
        self.staged_valid = True
        self._start_transfer(reload=False)

    def _start_transfer(self, reload):
        self.transfer_open = True
        self.transfer_reload = reload
        self.transfer_delivered = False
        self.transfer_applied = False
        self.reload_owed = False

    def _start_access(self, op, data):
        self.access_open = True
        self.access_served = False
        self.access_op = op
        self.access_data = data

    # Pixel-side events

    def sof(self):
        """Accepted frame start: returns the configuration used by the frame."""
        assert not self.pixel_in_reset
        if self.pending_valid:
            self.active = self.pending
            self.pending_valid = False
            if self.transfer_open and self.transfer_delivered:
                self.transfer_applied = True
        self._after_event()
        return dict(self.active)

    def status_event(self, name):
        """A SHORT_BLANK or LINK_LATE event, which the next status transfer carries."""
        if not self.pixel_in_reset:
            self.pending_events.add(name)
        self._after_event()

    def set_status(self, **values):
        """Status from the statistics unit. For the names in STATUS_EVENTS a rising edge is an event."""
        for name, value in values.items():
            if name in STATUS_EVENTS:
                if self.pixel_in_reset:
                    continue
                if value and not self.event_levels[name]:
                    self.pending_events.add(name)
                self.event_levels[name] = int(bool(value))
            else:
                self.pixel_status[name] = value
        self._after_event()

    # Crossings

    def enabled_steps(self):
        steps = []
        ring_running = not self.ring_in_reset
        pixel_running = not self.pixel_in_reset
        # The pixel side copies a transfer only once its reload is done, which proves that the
        # ring side is out of reset and the request it sees is not one the ring reset has cut
        if self.transfer_open and not self.transfer_delivered and pixel_running and self.reload_done:
            steps.append("deliver")
        if self.transfer_open and (self.transfer_applied or (self.transfer_reload and self.transfer_delivered)):
            steps.append("close")
        if ring_running and not self.transfer_open and self.reload_owed:
            steps.append("reload")
        if ring_running and not self.ring_reset_coming and pixel_running and self.reload_wanted:
            steps.append("reload_request")
        if ring_running and self.reload_done and self._status_differs():
            steps.append("status")
        if ring_running and self.reload_done and self.access_open and not self.access_served:
            steps.append("serve")
        if self.access_open and self.access_served:
            steps.append("respond")
        return steps

    def _status_differs(self):
        if self.pending_events:
            return True
        return any(self.ring_status[name] != self.pixel_status[name] for name in STATUS_LEVELS)

    def step(self, name):
        if name == "deliver":
            self.pending = dict(self.staging)
            self.pending_valid = True
            self.transfer_delivered = True
        elif name == "close":
            self.transfer_open = False
            self.transfer_delivered = False
            self.transfer_applied = False
        elif name == "reload":
            if not self.staged_valid:
                self.staging = dict(DEFAULT_CONFIG)
            self._start_transfer(reload=True)
        elif name == "reload_request":
            self.reload_wanted = False
            self.reload_done = True
            self.reload_owed = True
        elif name == "status":
            for level in STATUS_LEVELS:
                self.ring_status[level] = self.pixel_status[level]
            for event in self.pending_events:
                self.ring_status[event] = 1
            self.pending_events = set()
        elif name == "serve":
            if self.access_op == ACCESS_READ:
                self.access_response = self.histogram.fetch(self.hist_index)
            elif self.access_op == ACCESS_WRITE:
                self.histogram.write_partner(self.hist_index, self.access_data)
            else:
                self.histogram.go(self.access_data)
            self.access_served = True
        elif name == "respond":
            if self.access_op == ACCESS_READ:
                self.own_count = self.access_response
            self.access_open = False
            self.access_served = False
        else:
            raise ValueError(name)

    def settle(self):
        steps = self.enabled_steps()
        while steps:
            self.step(steps[0])
            steps = self.enabled_steps()

    def _after_event(self):
        if self.settled:
            self.settle()

    def signature(self):
        """Hashable state, used to merge equal candidates."""
        def config_key(config):
            return None if config is None else tuple(config[name] for name, _, _, _ in CONFIG_FIELDS)
        ring = (
            config_key(self.shadows), config_key(self.staging), self.staged_valid, self.overrun,
            self.transfer_open, self.transfer_delivered, self.transfer_applied, self.transfer_reload,
            self.reload_owed,
            tuple(sorted(self.ring_status.items())), self.hist_index, self.partner_high,
            self.own_count, self.access_open, self.access_served, self.access_op,
            self.access_data, self.access_response, self.ring_in_reset,
        )
        pixel = (
            config_key(self.active), config_key(self.pending), self.pending_valid,
            self.reload_wanted, self.reload_done, tuple(sorted(self.pending_events)),
            tuple(sorted(self.event_levels.items())),
            tuple(sorted(self.pixel_status.items())), self.pixel_in_reset,
        )
        return ring + pixel

    # Frame level

    def frames(self, frames):
        """Frames through the node, back to back; returns the frames that leave it."""
        node = RingNode(self)
        out = []
        for frame in frames:
            out.append([node.byte(True, index == 0, value)[2] for index, value in enumerate(frame)])
        return out


class RingNode:
    """Byte handling of the node, cycle by cycle, in front of a RingBlock."""

    def __init__(self, block):
        self.block = block
        self.alignment = [(0, 0, 0, 0), (0, 0, 0, 0)]
        self._idle()

    def _idle(self):
        self.position = 4
        self.target = False
        self.read_frame = False
        self.address = 0
        self.high = 0
        self.value = 0

    def byte(self, valid, start, data):
        """One byte at the node register; returns (valid, start, data) leaving it, data None when not valid."""
        if not valid:
            return (0, 0, None)
        if start:
            self.position = 0
        out = data
        if self.position == 0:
            hop = data & 0x7F
            self.read_frame = bool(data & 0x80)
            self.target = hop == 0
            out = (data & 0x80) | ((hop - 1) & 0x7F)
        elif self.position == 1:
            self.address = data
            if self.target and self.read_frame:
                self.value = self.block.read(data)
        elif self.position == 2:
            self.high = data
            if self.target and self.read_frame:
                out = self.value >> 8
        elif self.position == 3:
            if self.target and self.read_frame:
                out = self.value & 0xFF
            elif self.target:
                self.block.write(self.address, (self.high << 8) | data)
        self.position = min(self.position + 1, 4)
        return (1, int(bool(start)), out)

    def clock(self, rst_n, valid, start, data):
        """One ring clock with the pin values sampled at its edge.

        Returns the ring_out values after the edge, which belong to the pins
        sampled two edges earlier, since RING_LATENCY counts the downstream
        sampling edge as well.
        """
        self.alignment.append((rst_n, valid, start, data))
        rst_n, valid, start, data = self.alignment.pop(0)
        # A reset sampled at the pin but not yet through the reset tree already stops the ring
        # side from answering a request of the pixel side, since that request needs longer to cross
        self.block.ring_reset_coming = not all(pins[0] for pins in self.alignment)
        if not rst_n:
            if not self.block.ring_in_reset:
                self.block.ring_reset_begin()
            self._idle()
            return (0, 0, 0)
        if self.block.ring_in_reset:
            self.block.ring_reset_end()
        return self.byte(valid, start, data)
