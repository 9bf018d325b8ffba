from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
SEQ_MODULO = 1 << 16
EPOCH_MODULO = 1 << 8
RTAG_MASK = (1 << 16) - 1
ADDRESS_MASK = (1 << 44) - 1
LOG_DEPTH = 512
MAX_WAITING_EPOCHS = 4
NUM_BANKS = 8

# OPCODES
OP_FETCH_ADD = 0
OP_SWAP = 1
OP_COMPARE_SWAP = 2

# RESPONSE STATUS
STATUS_OK = 0
STATUS_BAD_REQUEST = 1
STATUS_REPLAYED = 2
STATUS_DATA_ERROR = 3

# WRITE CHANNEL COMMANDS
CMD_WRITE = 0
CMD_BARRIER = 1
CMD_DISCARD = 2

# WEST REQUEST WORD
REQ_OP_LSB = 0
REQ_RTAG_LSB = 2
REQ_ADDR_LSB = 18
REQ_OPERAND_LSB = 62
REQ_COMPARE_LSB = 126

# EAST RESPONSE WORD
RSP_VALUE_LSB = 0
RSP_RTAG_LSB = 64
RSP_SEQ_LSB = 80
RSP_STATUS_LSB = 96


class ProtocolError(Exception):
    pass


@dataclass(frozen=True)
class Request:
    op: int
    rtag: int
    address: int
    operand: int = 0
    compare: int = 0

    def pack(self):
        word = (self.op & 3) << REQ_OP_LSB
        word |= (self.rtag & RTAG_MASK) << REQ_RTAG_LSB
        word |= (self.address & ADDRESS_MASK) << REQ_ADDR_LSB
        word |= (self.operand & MASK64) << REQ_OPERAND_LSB
        word |= (self.compare & MASK64) << REQ_COMPARE_LSB
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            op=(word >> REQ_OP_LSB) & 3,
            rtag=(word >> REQ_RTAG_LSB) & RTAG_MASK,
            address=(word >> REQ_ADDR_LSB) & ADDRESS_MASK,
            operand=(word >> REQ_OPERAND_LSB) & MASK64,
            compare=(word >> REQ_COMPARE_LSB) & MASK64,
        )

    @property
    def malformed(self):
        return self.op == 3 or (self.address & 7) != 0

    @property
    def word_address(self):
        return self.address >> 3


@dataclass(frozen=True)
class Response:
    value: int
    rtag: int
    seq: int
    status: int

    def pack(self):
        word = (self.value & MASK64) << RSP_VALUE_LSB
        word |= (self.rtag & RTAG_MASK) << RSP_RTAG_LSB
        word |= (self.seq & (SEQ_MODULO - 1)) << RSP_SEQ_LSB
        word |= (self.status & 3) << RSP_STATUS_LSB
        return word

    @classmethod
    def unpack(cls, word):
        if word >> 98:
            raise ProtocolError("response bits above 97 are not zero")
        return cls(
            value=(word >> RSP_VALUE_LSB) & MASK64,
            rtag=(word >> RSP_RTAG_LSB) & RTAG_MASK,
            seq=(word >> RSP_SEQ_LSB) & (SEQ_MODULO - 1),
            status=(word >> RSP_STATUS_LSB) & 3,
        )


def apply_op(op, old, operand, compare):
    if op == OP_FETCH_ADD:
        return (old + operand) & MASK64
    if op == OP_SWAP:
        return operand & MASK64
    if op == OP_COMPARE_SWAP:
        return operand & MASK64 if old == compare else old
    raise ProtocolError(f"opcode {op} is not an atomic")


def address_fields(byte_address):
    """Bank, line index, line tag and word within the line of a host byte address."""
    word_address = byte_address >> 3
    bank = (word_address >> 2) & (NUM_BANKS - 1)
    index = (word_address >> 5) & 0xFF
    tag = word_address >> 13
    return bank, index, tag, word_address & 3


def byte_address(bank, index, tag, word=0):
    return ((tag << 13) | (index << 5) | (bank << 2) | word) << 3


@dataclass
class LogEntry:
    seq: int
    serial: int
    port: int
    request: Request
    epoch: int
    answered: bool = False


@dataclass
class ClosedEpoch:
    epoch: int
    boundary: int
    serial_boundary: int
    writes: dict = field(default_factory=dict)


class Engine:
    """Transaction-level model: atomics apply in sequence order at acceptance."""

    def __init__(self, memory=None):
        self.durable = dict(memory or {})
        self.durable_epochs = []
        self._core_reset_state()

    def _core_reset_state(self):
        self.image = dict(self.durable)
        self.log = {}
        self.next_seq = 0
        self.serial = 0
        self.open_epoch = 0
        self.open_writes = {}
        self.open_count = 0
        self.closed = []
        self.history = {}

    # REQUESTS

    def accept(self, port, request):
        """Take one west request and return the response that its east port will carry."""
        if isinstance(request, int):
            request = Request.unpack(request)
        if request.malformed:
            return Response(0, request.rtag, 0, STATUS_BAD_REQUEST)
        if len(self.log) >= LOG_DEPTH:
            raise ProtocolError("log overflow")

        entry = LogEntry(self.next_seq, self.serial, port, request, self.open_epoch)
        self.log[entry.seq] = entry
        self.next_seq = (self.next_seq + 1) % SEQ_MODULO
        self.serial += 1
        old = self._apply(entry)
        self.open_count += 1
        return Response(old, request.rtag, entry.seq, STATUS_OK)

    def accept_cycle(self, west0=None, west1=None):
        """Requests accepted in one cycle, west port 0 first."""
        responses = []
        for port, request in ((0, west0), (1, west1)):
            if request is not None:
                responses.append(self.accept(port, request))
        return responses

    def _apply(self, entry):
        request = entry.request
        address = request.word_address
        old = self.image.get(address, 0)
        new = apply_op(request.op, old, request.operand, request.compare)
        self.image[address] = new
        self.open_writes[address] = new
        self.history.setdefault(address, []).append((entry.serial, new))
        return old

    def answered(self, seq):
        """The east response of a logged atomic left the block."""
        entry = self.log.get(seq)
        if entry is None:
            raise ProtocolError(f"response for seq {seq}, which is not in the log")
        if entry.answered:
            raise ProtocolError(f"seq {seq} answered twice")
        entry.answered = True

    def word(self, address):
        return self.image.get(address >> 3, 0)

    # EPOCHS

    def can_close(self):
        return self.open_count > 0 and len(self.closed) < MAX_WAITING_EPOCHS

    def close(self):
        """Close the open epoch if it holds an atomic; returns its number or None."""
        if not self.can_close():
            return None
        closed = ClosedEpoch(self.open_epoch, self.next_seq, self.serial, self.open_writes)
        self.closed.append(closed)
        self.open_epoch = (self.open_epoch + 1) % EPOCH_MODULO
        self.open_writes = {}
        self.open_count = 0
        return closed.epoch

    def _entries_before(self, boundary_serial):
        return [e for e in self.log.values() if e.serial < boundary_serial]

    def barrier_ready(self, epoch):
        """The persist barrier of the oldest closed epoch waits for every response of its atomics."""
        if not self.closed or self.closed[0].epoch != epoch:
            return False
        return all(e.answered for e in self._entries_before(self.closed[0].serial_boundary))

    def acknowledge(self, epoch):
        if not self.closed:
            raise ProtocolError(f"acknowledge of epoch {epoch} with no closed epoch")
        oldest = self.closed[0]
        if oldest.epoch != epoch:
            raise ProtocolError(f"acknowledge of epoch {epoch} while epoch {oldest.epoch} is oldest")
        if not self.barrier_ready(epoch):
            raise ProtocolError(f"epoch {epoch} acknowledged before all its responses left")
        self.closed.pop(0)
        self.durable.update(oldest.writes)
        self.durable_epochs.append(epoch)
        for entry in self._entries_before(oldest.serial_boundary):
            del self.log[entry.seq]

    def epoch_image(self, epoch):
        """Host memory's durable image once epoch has been acknowledged."""
        image = dict(self.durable)
        for closed in self.closed:
            image.update(closed.writes)
            if closed.epoch == epoch:
                return image
        raise ProtocolError(f"epoch {epoch} is not waiting for its acknowledge")

    def write_allowed(self, epoch, word_address, value):
        """A write tagged epoch may carry a value the word held before that epoch's boundary."""
        closed = [c for c in self.closed if c.epoch == epoch]
        boundary = closed[0].serial_boundary if closed else self.serial
        if value == self.durable.get(word_address, 0):
            return True
        return any(serial < boundary and written == value
                   for serial, written in self.history.get(word_address, []))

    # POWER LOSS AND CORE RESET

    def power_loss(self, acknowledged=()):
        """Drop the engine's state and replay the log; returns the REPLAYED responses."""
        for epoch in acknowledged:
            self.acknowledge(epoch)
        self.closed = []
        self.image = dict(self.durable)
        self.open_writes = {}
        self.open_count = 0

        replayed = []
        for entry in sorted(self.log.values(), key=lambda e: e.serial):
            entry.epoch = self.open_epoch
            old = self._apply(entry)
            self.open_count += 1
            if not entry.answered:
                replayed.append(Response(old, entry.request.rtag, entry.seq, STATUS_REPLAYED))
        self.close()
        return replayed

    def core_reset(self, acknowledged=()):
        """Core reset; acknowledged lists closed epochs whose barriers memory still acknowledges."""
        for epoch in acknowledged:
            if not self.closed or self.closed[0].epoch != epoch:
                raise ProtocolError(f"memory cannot acknowledge epoch {epoch} now")
            self.durable.update(self.closed.pop(0).writes)
            self.durable_epochs.append(epoch)
        self._core_reset_state()
