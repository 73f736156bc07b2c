import random

from engine import Decoder, Encoder, init_contexts
from syntax import SliceWalker


def random_table(seed):
    # firmware loads the table, so the cases use their own (m, n) pairs
    generator = random.Random(seed)
    table = []
    for _ in range(460):
        table.append(tuple((generator.randint(-20, 20), generator.randint(-10, 80))
                           for _ in range(4)))
    return table


def table_words(table):
    words = []
    for ctx in range(512):
        word = 0
        if ctx < len(table):
            for lane, (m, n) in enumerate(table[ctx]):
                word |= (((m & 0xFF) << 8) | (n & 0xFF)) << (16 * lane)
        words.append(word)
    return words


def contexts_for(params, table):
    return init_contexts(table, params.slice_type, params.cabac_init_idc, params.slice_qp)


def encode_slice(params, table, chooser, thread=0):
    encoder = Encoder(contexts_for(params, table))
    walker = SliceWalker(params, encoder, chooser, thread).run()
    if walker.error:
        # flush so that every bit the decoder reads before the error stop exists
        encoder.terminate(1)
    return encoder.finish(), walker, encoder


def decode_slice(params, table, data, thread=0, complete=True, stall_rule="window", trace=False):
    decoder = Decoder(data, contexts_for(params, table), complete, stall_rule)
    if trace:
        decoder.trace = []
    walker = SliceWalker(params, decoder, None, thread).run()
    return walker, decoder
