"""Brunig-LSU reference model"""

BUFFER_DEPTH = 64
QUADS = 4
QUAD_ELEMENTS = 4
ELEMENTS = QUADS * QUAD_ELEMENTS
BANKS = 4
ADDRESS_MASK = (1 << 44) - 1
WORD_MASK = (1 << 64) - 1

# element modes
OFF = 0
FIFO = 1
CHAIN = 2
STORE = 3
INDIRECT = 4
FOLLOW_LOAD = 5
FOLLOW_VALUE = 6
LOG = 1 << 3

PAIR_MODES = (CHAIN, STORE, INDIRECT)

STOP_PORT = 4
STOP_TOP = 8


def register_address(stop, offset):
    return (stop << 6) | offset


def mode_address(element):
    return register_address(element // 4, 4 * (element % 4))


def status_address(element):
    return register_address(element // 4, 4 * (element % 4) + 1)


# register map: name, address, access, reset value, defined fields
REGISTERS = []
for _quad in range(QUADS):
    for _element in range(QUAD_ELEMENTS):
        REGISTERS.append((f"Q{_quad}_E{_element}_MODE", register_address(_quad, 4 * _element), "RW", 0, 0xF))
        REGISTERS.append((f"Q{_quad}_E{_element}_STATUS", register_address(_quad, 4 * _element + 1), "RO", 0x600, 0x707FF))
    REGISTERS.append((f"Q{_quad}_QUAD_STATUS", register_address(_quad, 0x10), "RO", 0x3D, 0x3F))
    REGISTERS.append((f"Q{_quad}_QUAD_BIST", register_address(_quad, 0x11), "RO", 0, 0xF))
REGISTERS += [
    ("PORT_STATUS", register_address(STOP_PORT, 0x00), "RO", 0, 0x3),
    ("PORT_BIST", register_address(STOP_PORT, 0x01), "RO", 0, 0xFF),
    ("PORT_DROPPED", register_address(STOP_PORT, 0x02), "RO", 0, 0xFFFF),
    ("TOP_ID", register_address(STOP_TOP, 0x00), "RO", 0x42524C01, 0xFFFFFFFF),
    ("TOP_TAG_CONTROL", register_address(STOP_TOP, 0x01), "RW", 0, 0xF),
    ("TOP_FOLLOWERS", register_address(STOP_TOP, 0x02), "RW", 0, 0xFFFF),
    ("TOP_BIST_RESULT", register_address(STOP_TOP, 0x03), "RO", 0, 0xFFFFFF03),
    ("TOP_AWAKE", register_address(STOP_TOP, 0x04), "RO", 0x1F, 0x1F),
]
REGISTER = {name: (address, access, reset, fields) for name, address, access, reset, fields in REGISTERS}

def reset_check_fields(name):
    """Fields whose reset value still holds once the drain window is over and the ring is quiet."""
    if name == "PORT_STATUS":
        return 0x2
    if name == "TOP_AWAKE":
        return 0
    return REGISTER[name][3]


def tag_control(leader_quad, leader_pair, enable=1):
    return enable | (leader_quad << 1) | (leader_pair << 3)


def bist_result(failing_macros=()):
    """TOP_BIST_RESULT after a finished test: done, fail, a bit per macro from bit 8."""
    value = 1
    for macro in failing_macros:
        value |= 2 | (1 << (8 + macro))
    return value


def word_value(address):
    """Initial L1 contents: a hash of the word address."""
    x = (address & ADDRESS_MASK) >> 3
    x = (x * 0x9E3779B97F4A7C15 + 0x632BE59BD9B4E019) & WORD_MASK
    x ^= x >> 31
    x = (x * 0xBF58476D1CE4E5B9) & WORD_MASK
    x ^= x >> 29
    return x


def byte_mask_bits(mask):
    bits = 0
    for i in range(8):
        if mask >> i & 1:
            bits |= 0xFF << (8 * i)
    return bits


class Memory:
    """L1 contents by word address, stores merged by byte mask."""

    def __init__(self):
        self.words = {}

    def load(self, address):
        word = (address & ADDRESS_MASK) >> 3
        return self.words.get(word, word_value(address))

    def store(self, address, data, mask):
        bits = byte_mask_bits(mask)
        old = self.load(address)
        self.words[(address & ADDRESS_MASK) >> 3] = (old & ~bits | data & bits) & WORD_MASK


def tag(quad, element, entry):
    return (quad << 10) | (element << 8) | entry


def tag_depth(mode):
    return 2 * BUFFER_DEPTH if mode == CHAIN else BUFFER_DEPTH


def store_fields(address_word, data_word):
    """Address, byte mask and data of the L1 request built from a store pair's two input words."""
    address = address_word & ADDRESS_MASK
    mask = (address_word >> 48) & 0xFF
    return address, mask or 0xFF, data_word & WORD_MASK


def store_address_word(address, mask):
    return ((mask & 0xFF) << 48) | (address & ADDRESS_MASK)


def role(modes, element):
    """Mode that an element works in: the leader's for a pair mode, else its own."""
    leader_mode = modes[element & ~1] & 7
    if leader_mode in PAIR_MODES:
        return leader_mode
    return modes[element] & 7


def request_tag(element, mode, iteration):
    """L1 tag of an element's request for one iteration, None where it issues none."""
    if mode not in (FIFO, CHAIN, STORE, INDIRECT, FOLLOW_LOAD):
        return None
    issuer = element & ~1 if mode in (CHAIN, STORE) else element
    return tag(issuer // 4, issuer % 4, iteration % tag_depth(mode))
