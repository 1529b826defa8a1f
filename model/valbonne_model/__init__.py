"""Bit-exact reference model of Valbonne-RNG.

codes      component sequences, composite codes, R1 and the discriminator gains
twiddle    the standard twiddle table and its register words
engine     search(fold, k, width, table) -> SearchResult(lag, peak, shift)
channel    Channel, a cycle-level channel (step(), arm(), apply_lags(), feed())
records    result words and the result FIFO's whole-record drop bookkeeping
signal     received composite code at a known phase, for tests and vectors

A typical acquisition: set the Channel's register attributes, arm(), step() per
cycle with the epoch strobe and samples, wait for queued, run search() on
fold_words(k) for k = 5 down to 0, apply_lags() with the six lags, and keep
stepping; every tracking epoch appends an EpochRecord to Channel.records.
"""

from .channel import Channel, amplitude, lag_corrections, loop_update
from .codes import COMPONENT_CODE, DISCRIMINATOR_GAIN, LENGTHS, T2B, T4B
from .records import ResultFifo, epoch_words, search_word
from .engine import SearchResult, search
from .twiddle import standard_entries, standard_words

__all__ = [
    "Channel", "amplitude", "lag_corrections", "loop_update",
    "COMPONENT_CODE", "DISCRIMINATOR_GAIN", "LENGTHS", "T2B", "T4B",
    "ResultFifo", "epoch_words", "search_word",
    "SearchResult", "search",
    "standard_entries", "standard_words",
]
