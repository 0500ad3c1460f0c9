"""Host client of the amber-ms gate controller."""
from .client import (
    BlockOutcome, BusError, Client, ClientError, ConnectionLost, Outcome, PhaseStepRefused, UnknownOutcome,
)
from .controller import (
    GAIN_UNITY, Controller, Gate, GateLibrary, GateRefused, SequenceEntry, UpdateRefused, phase_step_word,
)
from .protocol import DEFAULT_ADDRESS, DEFAULT_MAC, PORT, Access, BusStatus, ProtocolError, SegmentBlock, read, write
from .segments import (
    FRAME_PHASE, OFFSET_A, OFFSET_B, Cubic, EncodingError, Segment, checked_segment, data_words, encode_cubic,
    pack_segment,
)

__all__ = [
    "Access", "BlockOutcome", "BusError", "BusStatus", "Client", "ClientError", "ConnectionLost", "Controller", "Cubic",
    "DEFAULT_ADDRESS", "DEFAULT_MAC", "EncodingError", "FRAME_PHASE", "GAIN_UNITY", "Gate", "GateLibrary", "GateRefused",
    "OFFSET_A", "OFFSET_B", "Outcome", "PORT", "PhaseStepRefused", "ProtocolError", "Segment", "SegmentBlock",
    "SequenceEntry", "UnknownOutcome", "UpdateRefused", "checked_segment", "data_words", "encode_cubic", "pack_segment",
    "phase_step_word", "read", "write",
]
