from dataclasses import dataclass
from pathlib import Path

from syntax import SliceParams


@dataclass
class SliceRecord:
    params: SliceParams
    flags: int
    bins: int
    data: bytes
    expected: list


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_table(folder):
    table = []
    for word in read_hex(Path(folder) / "table.hex")[:460]:
        lanes = []
        for lane in range(4):
            pair = (word >> (16 * lane)) & 0xFFFF
            m, n = pair >> 8, pair & 0xFF
            lanes.append((m - 256 if m & 0x80 else m, n - 256 if n & 0x80 else n))
        table.append(tuple(lanes))
    return table


def params_from(param0, param1, param2):
    return SliceParams(
        slice_type=param0 & 3,
        cabac_init_idc=(param0 >> 2) & 3,
        slice_qp=(param0 >> 4) & 0x3F,
        num_ref_idx_l0_minus1=(param0 >> 10) & 0x1F,
        num_ref_idx_l1_minus1=(param0 >> 15) & 0x1F,
        transform_8x8_mode=(param0 >> 20) & 1,
        direct_8x8_inference=(param0 >> 21) & 1,
        first_mb=param1 & 0x3FFF,
        width=param2 & 0xFF,
        pic_size=(param2 >> 16) & 0x3FFF,
    )


def read_thread(folder, thread):
    words = read_hex(Path(folder) / f"thread{thread}.hex")
    records = []
    position = 0
    while True:
        header = words[position]
        if header == 0:
            return records
        if header >> 56 != 0x5A:
            raise ValueError(f"thread {thread}: bad record header at word {position}")
        data_count = (header >> 32) & 0xFFFF
        expected_count = (header >> 8) & 0xFFFFFF
        flags = header & 0xFF
        params = params_from(words[position + 1] >> 32, words[position + 1] & 0xFFFFFFFF,
                             words[position + 2] >> 32)
        bins = (words[position + 2] >> 8) & 0xFFFFFF
        keep = words[position + 2] & 0xF
        position += 3
        data = bytearray()
        for index in range(data_count):
            data += (words[position + index] & 0xFFFFFFFF).to_bytes(4, "big")
        if data_count:
            data = data[:len(data) - 4 + bin(keep).count("1")]
        position += data_count
        expected = words[position:position + expected_count]
        position += expected_count
        records.append(SliceRecord(params, flags, bins, bytes(data), expected))
