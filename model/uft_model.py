# ----------------------------------------------------------------------------
# uft_model.py : reference model of the Twiner-UFT forwarding table
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

GROUPS = 4
BANKS = 8
PAIRS = BANKS // 2
ROWS = 256
DATA_BITS = 120
CHECK_BITS = 8
CHECK_INVERT = 0x03
RESULT_ENTRIES = 1024
MAP_ENTRIES = 64

TYPE_MAC = 0
TYPE_IPV4 = 1
TYPE_IPV6 = 2
TYPE_EXACT = 3

KEY_WIDTH = {TYPE_MAC: 60, TYPE_IPV4: 44, TYPE_IPV6: 140, TYPE_EXACT: 144}
MAC_SOURCE_BIT = 60

F_VALID = 0
F_TYPE = 1
F_STATIC = 3
F_HIT = 4
F_HALF = 5
F_KEY = 6
F_MAC_DEST = 66
F_AGED = 82
F_IPV4_INDEX = 50
F_HIGH_INDEX = 36
LOW_KEY_BITS = DATA_BITS - F_KEY
HIGH_KEY_BITS = 144 - LOW_KEY_BITS

DATA_MASK = (1 << DATA_BITS) - 1

STATUS_COMMAND_ERROR = 1 << 3
STATUS_CORRECTED = 1 << 4
STATUS_UNCORRECTABLE = 1 << 5
STATUS_REFUSED = 1 << 6

COUNTERS = ("learn_added", "learn_updated", "learn_static", "bucket_full",
            "refresh_done", "refresh_dropped", "ecc_corrected",
            "ecc_uncorrectable", "aged_out", "sweep_passes", "lookups", "hits")


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def mask_key(key_type, key):
    return key & ((1 << KEY_WIDTH[key_type]) - 1)


def is_double(key_type):
    return key_type in (TYPE_IPV6, TYPE_EXACT)


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

def crc(value, bits, poly, start, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    register = start
    for position in range(bits - 1, -1, -1):
        bit = (value >> position) & 1
        leaving = 1 if register & top else 0
        register = (register << 1) & mask
        if leaving != bit:
            register ^= poly
    return register


def hash_key(key_type, key):
    """CRC-32 and CRC-16 of {type, masked key}."""
    value = (key_type << 144) | mask_key(key_type, key)
    crc32 = crc(value, 146, 0x04C11DB7, 0xFFFFFFFF, 32)
    crc16 = crc(value, 146, 0x1021, 0xFFFF, 16)
    return crc32, crc16


def rows_of(crc32, crc16, pairs=PAIRS):
    rows = [field(crc32, 8 * pair, 8) for pair in range(min(pairs, 4))]
    if pairs > 4:
        rows.append(field(crc16, 8, 8))
    return rows


def map_index(key_type, crc16):
    return (key_type << 4) | (crc16 & 0xF)


# ----------------------------------------------------------------------------
# SEC-DED code
# ----------------------------------------------------------------------------

def _columns():
    columns = []
    for weight in (3, 5, 7):
        columns += [value for value in range(1, 256) if bin(value).count("1") == weight]
    return columns


HSIAO_COLUMNS = _columns()
COLUMN_TO_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}


def check_byte(data):
    check = 0
    for bit in range(DATA_BITS):
        if (data >> bit) & 1:
            check ^= HSIAO_COLUMNS[bit]
    return check


def encode(data):
    data &= DATA_MASK
    return ((check_byte(data) ^ CHECK_INVERT) << DATA_BITS) | data


def decode(word):
    """Returns (data, corrected, uncorrectable) as the table decoder gives them."""
    data = word & DATA_MASK
    stored = word >> DATA_BITS
    syndrome = stored ^ CHECK_INVERT ^ check_byte(data)
    if syndrome == 0:
        return data, False, False
    if syndrome in COLUMN_TO_BIT:
        return data ^ (1 << COLUMN_TO_BIT[syndrome]), True, False
    if bin(syndrome).count("1") == 1:
        return data, True, False
    return data, False, True


INVALID_WORD = encode(0)


# ----------------------------------------------------------------------------
# Entries
# ----------------------------------------------------------------------------

def header(key_type, static, hit, half):
    return 1 | (key_type << F_TYPE) | (static << F_STATIC) | (hit << F_HIT) | (half << F_HALF)


def mac_entry(key, dest, static=0, hit=1, aged=0):
    return (header(TYPE_MAC, static, hit, 0) | (mask_key(TYPE_MAC, key) << F_KEY) | ((dest & 0xFFFF) << F_MAC_DEST)
            | (aged << F_AGED))


def key_field_width(key_type, half):
    """Key bits that TABLE_WRITE_IF compares, from bit F_KEY up."""
    if key_type in (TYPE_MAC, TYPE_IPV4):
        return KEY_WIDTH[key_type]
    return HIGH_KEY_BITS if half else LOW_KEY_BITS


def ipv4_entry(key, index, static=0, hit=0):
    return header(TYPE_IPV4, static, hit, 0) | (mask_key(TYPE_IPV4, key) << F_KEY) | ((index & 0x3FF) << F_IPV4_INDEX)


def double_entry(key_type, key, index, static=0, hit=0):
    """Data bits of the first and second word of an IPv6 or exact-match entry."""
    key = mask_key(key_type, key)
    first = header(key_type, static, hit, 0) | (field(key, 0, LOW_KEY_BITS) << F_KEY)
    second = (header(key_type, static, hit, 1) | (field(key, LOW_KEY_BITS, HIGH_KEY_BITS) << F_KEY)
              | ((index & 0x3FF) << F_HIGH_INDEX))
    return first, second


def mac_result(dest, static, hit, group, bank, row):
    return (dest & 0xFFFF) | (static << 16) | (hit << 17) | (group << 18) | (bank << 20) | (row << 24)


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

class Lookup:
    def __init__(self, hit=False, error=False, data=0):
        self.hit = hit
        self.error = error
        self.data = data

    def __repr__(self):
        return f"Lookup(hit={int(self.hit)}, error={int(self.error)}, data={self.data:016x})"


class UftModel:
    def __init__(self):
        self.map = [index % GROUPS for index in range(MAP_ENTRIES)]
        self.words = [[[INVALID_WORD] * ROWS for _ in range(BANKS)] for _ in range(GROUPS)]
        self.results = [None] * RESULT_ENTRIES
        self.refresh_queue = [[] for _ in range(GROUPS)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.alarm = False
        self.status = 0

    # addressing
    def place(self, key_type, key):
        crc32, crc16 = hash_key(key_type, key)
        return self.map[map_index(key_type, crc16)], rows_of(crc32, crc16)

    def read(self, group, bank, row):
        return decode(self.words[group][bank][row])

    def write_data(self, group, bank, row, data):
        self.words[group][bank][row] = encode(data)

    def invalidate(self, group, bank, row):
        self.words[group][bank][row] = INVALID_WORD

    # lookup
    def _single_match(self, data, key_type, key):
        if not data & 1 or field(data, F_HALF, 1) or field(data, F_TYPE, 2) != key_type:
            return False
        width = KEY_WIDTH[key_type]
        return field(data, F_KEY, width) == key

    def _double_match(self, first, second, key_type, key):
        for data, half in ((first, 0), (second, 1)):
            if not data & 1 or field(data, F_TYPE, 2) != key_type or field(data, F_HALF, 1) != half:
                return False
        low = field(first, F_KEY, LOW_KEY_BITS)
        high = field(second, F_KEY, HIGH_KEY_BITS)
        return (high << LOW_KEY_BITS | low) == key

    def lookup(self, key_type, key_data, in_init=False):
        self.counters["lookups"] += 1
        if in_init:
            return Lookup()
        key = mask_key(key_type, key_data)
        group, rows = self.place(key_type, key)
        decoded = [self.read(group, bank, rows[bank // 2]) for bank in range(BANKS)]
        error = any(bad for _, _, bad in decoded)
        result = Lookup(error=error)
        for bank in range(BANKS):
            data, _, bad = decoded[bank]
            if is_double(key_type):
                if bank % 2 or bad or decoded[bank + 1][2]:
                    continue
                if self._double_match(data, decoded[bank + 1][0], key_type, key):
                    index = field(decoded[bank + 1][0], F_HIGH_INDEX, 10)
                    result.hit, result.data = True, self._result(index)
                    break
            elif not bad and self._single_match(data, key_type, key):
                result.hit = True
                if key_type == TYPE_MAC:
                    row = rows[bank // 2]
                    result.data = mac_result(field(data, F_MAC_DEST, 16), field(data, F_STATIC, 1),
                                             field(data, F_HIT, 1), group, bank, row)
                    source = (key_data >> MAC_SOURCE_BIT) & 1
                    if source and not field(data, F_STATIC, 1) and not field(data, F_HIT, 1):
                        self._queue_refresh(group, bank, row)
                else:
                    result.data = self._result(field(data, F_IPV4_INDEX, 10))
                break
        if result.hit:
            self.counters["hits"] += 1
        return result

    def _result(self, index):
        value = self.results[index]
        return 0 if value is None else value

    # refresh
    def _queue_refresh(self, group, bank, row):
        if len(self.refresh_queue[group]) >= 4:
            self.counters["refresh_dropped"] += 1
        else:
            self.refresh_queue[group].append((bank, row))

    def refresh(self, group):
        bank, row = self.refresh_queue[group].pop(0)
        data, _, bad = self.read(group, bank, row)
        if bad:
            self._uncorrectable()
            return
        if data & 1 and field(data, F_TYPE, 2) == TYPE_MAC and not field(data, F_STATIC, 1):
            self.write_data(group, bank, row, (data | (1 << F_HIT)) & ~(1 << F_AGED))
            self.counters["refresh_done"] += 1

    # learn
    def learn(self, key, dest):
        """A static copy stays and every dynamic copy goes. Without a static copy the lowest
        dynamic copy is rewritten and the others go. Otherwise the lowest free bank is taken."""
        key = mask_key(TYPE_MAC, key)
        group, rows = self.place(TYPE_MAC, key)
        decoded = [self.read(group, bank, rows[bank // 2]) for bank in range(BANKS)]
        for bad in (bad for _, _, bad in decoded if bad):
            self._uncorrectable()
        copies = [bank for bank, (data, _, bad) in enumerate(decoded)
                  if not bad and self._single_match(data, TYPE_MAC, key)]
        static = [bank for bank in copies if field(decoded[bank][0], F_STATIC, 1)]
        dynamic = [bank for bank in copies if bank not in static]
        if copies:
            kept = None if static else dynamic[0]
            for bank in dynamic:
                row = rows[bank // 2]
                if bank == kept:
                    self.write_data(group, bank, row, mac_entry(key, dest, 0, 1))
                else:
                    self.invalidate(group, bank, row)
            if static:
                self.counters["learn_static"] += 1
                return "static", group, static[0], rows[static[0] // 2]
            self.counters["learn_updated"] += 1
            return "updated", group, kept, rows[kept // 2]
        for bank, (data, _, bad) in enumerate(decoded):
            if not bad and not data & 1:
                self.write_data(group, bank, rows[bank // 2], mac_entry(key, dest, 0, 1))
                self.counters["learn_added"] += 1
                return "added", group, bank, rows[bank // 2]
        self.counters["bucket_full"] += 1
        return "full", group, None, None

    # aging sweep
    def sweep_row(self, group, row):
        for bank in range(BANKS):
            data, corrected, bad = self.read(group, bank, row)
            if bad:
                self._uncorrectable()
                continue
            changed = corrected
            if corrected:
                self.counters["ecc_corrected"] += 1

            # two-bit age of a dynamic MAC entry: hit 0, then aged 1, then invalid
            if data & 1 and field(data, F_TYPE, 2) == TYPE_MAC and not field(data, F_STATIC, 1):
                if field(data, F_HIT, 1):
                    data &= ~((1 << F_HIT) | (1 << F_AGED))
                elif not field(data, F_AGED, 1):
                    data |= 1 << F_AGED
                else:
                    self.invalidate(group, bank, row)
                    self.counters["aged_out"] += 1
                    continue
                changed = True
            if changed:
                self.write_data(group, bank, row, data)

    def sweep_pass(self):
        for group in range(GROUPS):
            for row in range(ROWS):
                self.sweep_row(group, row)
            self.counters["sweep_passes"] += 1

    def _uncorrectable(self):
        self.counters["ecc_uncorrectable"] += 1
        self.alarm = True

    # table commands, each of which sets STATUS bits 3 to 6 afresh
    def _addressed(self, bank, double):
        if double and bank % 2:
            self.status = STATUS_COMMAND_ERROR
            return None
        return [bank, bank + 1] if double else [bank]

    def _read_status(self, words):
        for bad in (bad for _, _, bad in words if bad):
            self._uncorrectable()
        if any(bad for _, _, bad in words):
            return STATUS_UNCORRECTABLE
        return STATUS_CORRECTED if any(corrected for _, corrected, _ in words) else 0

    def table_read(self, group, bank, row, double=False):
        banks = self._addressed(bank, double)
        if banks is None:
            return None
        words = [self.read(group, index, row) for index in banks]
        self.status = self._read_status(words)
        return [data for data, _, _ in words]

    def table_write(self, group, bank, row, first, second=None):
        banks = self._addressed(bank, second is not None)
        if banks is None:
            return
        for index, data in zip(banks, (first, second)):
            self.write_data(group, index, row, data)
        self.status = 0

    def table_write_if(self, group, bank, row, first, second=None):
        """Writes only if every addressed word is free or holds the key of its new word, in type,
        half and key bits. A new word with valid 0 therefore deletes only its own key."""
        banks = self._addressed(bank, second is not None)
        if banks is None:
            return False
        words = [self.read(group, index, row) for index in banks]
        self.status = self._read_status(words)
        allowed = True
        for (data, _, bad), new in zip(words, (first, second)):
            if bad:
                allowed = False
            elif data & 1:
                key_type, half = field(new, F_TYPE, 2), field(new, F_HALF, 1)
                width = key_field_width(key_type, half)
                allowed &= (field(data, F_TYPE, 2) == key_type and field(data, F_HALF, 1) == half
                            and field(data, F_KEY, width) == field(new, F_KEY, width))
        if not allowed:
            self.status |= STATUS_REFUSED
            return False
        for index, data in zip(banks, (first, second)):
            self.write_data(group, index, row, data)
        return True

    def other_command(self):
        self.status = 0

    # reset
    def core_reset(self):
        self.map = [index % GROUPS for index in range(MAP_ENTRIES)]
        self.words = [[[INVALID_WORD] * ROWS for _ in range(BANKS)] for _ in range(GROUPS)]
        self.refresh_queue = [[] for _ in range(GROUPS)]
