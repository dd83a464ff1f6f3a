# Pitta-MPA reference model checks

import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import generate_cases
import mpa_model as model
from mpa_model import Entry

ALL_ONES = (1 << 128) - 1


def compare(name, expected, actual):
    problems = []
    if len(expected) != len(actual):
        problems.append(f"{name}: {len(actual)} records, expected {len(expected)}")
    for number, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            problems.append(f"{name}[{number}]: {got:#x}, expected {want:#x}")
    return problems


def compare_block(expected, block):
    problems = []
    for partition in range(model.PARTITIONS):
        problems += compare(f"raster_{partition}", expected.raster[partition], block.raster[partition])
        problems += compare(f"vertex_{partition}", expected.vertex[partition], block.vertex[partition])
    return problems


def slots(record):
    return [model.bits(record, 6 * k, 6) for k in range(3)]


# Stream rules that hold whatever the inputs
def split_meshlets(stream, last_bit):
    meshlets = [[]]
    for record in stream:
        meshlets[-1].append(record)
        if record >> last_bit & 1:
            meshlets.append([])
    return meshlets


def stream_rules(raster, vertex):
    problems = []
    raster_meshlets = split_meshlets(raster, model.RASTER_LAST_BIT)
    vertex_meshlets = split_meshlets(vertex, model.VERTEX_LAST_BIT)
    if raster_meshlets[-1] or vertex_meshlets[-1]:
        problems.append("records after the last flag")
    if len(raster_meshlets) != len(vertex_meshlets):
        problems.append("raster and vertex streams hold different numbers of meshlets")
    for number, (triangles, vertices) in enumerate(zip(raster_meshlets, vertex_meshlets)):
        used = sorted({slot for record in triangles for slot in slots(record)})
        if used != list(range(len(vertices))):
            problems.append(f"meshlet {number}: the slots used are not 0 to {len(vertices) - 1}")
    return problems


def flipped(plain, flip):
    problems = []
    for number, (before, after) in enumerate(zip(plain, flip)):
        first, second, third = slots(before)
        if slots(after) != [first, third, second]:
            problems.append(f"record {number}: {after:#x} is not {before:#x} with slots 2 and 3 exchanged")
    return problems


# Read a file as $readmemh does
def read_hex(path):
    memory = {}
    address = 0
    for line in path.read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        if text.startswith("@"):
            address = int(text[1:], 16)
            continue
        memory[address] = int(text, 16)
        address += 1
    return memory


def replay_case(folder, revision="base"):
    memory = model.Memory()
    memory.beats = read_hex(folder / "memory.hex")
    counts = read_hex(folder / "counts.hex")
    memory.errors = set(list(read_hex(folder / "errors.hex").values())[:counts[9]])
    commands = list(read_hex(folder / "commands.hex").values())[:counts[0]]
    block = model.Block(memory, revision)
    block.run(word & ((1 << 64) - 1) for word in commands)
    return block, counts


def case_problems(folder):
    block, counts = replay_case(folder)
    problems = []
    for partition in range(model.PARTITIONS):
        for kind, streams, offset in (("raster", block.raster, 1), ("vertex", block.vertex, 5)):
            name = f"{kind}_{partition}"
            expected = list(read_hex(folder / f"{name}.hex").values())[:counts[offset + partition]]
            problems += compare(name, expected, streams[partition])
    if counts[10] != block.sent or counts[11] != block.entries:
        problems.append("meshlet or entry counts differ")
    return problems


class Scene:
    def __init__(self):
        self.memory = model.Memory()
        self.free = 0x1000

    def place(self, values):
        address = self.free
        self.memory.write_beats(address, values)
        self.free += 128 * (1 + len(values) // 2)
        return address

    def meshlet(self, triangles, vertex_count, mask, meshlet_id, keep_all=0):
        index_address = self.place(model.pack_beats([model.triangle_word(*t) for t in triangles]))
        global_indices = [0xA000 + 16 * local for local in range(vertex_count)]
        vertex_address = self.place(model.pack_beats(global_indices))
        return Entry(mask, index_address, vertex_address, len(triangles), vertex_count, keep_all, meshlet_id, 7)

    def run(self, list_address, count, configuration=0, revision="base"):
        block = model.Block(self.memory, revision)
        block.command(model.config_word(model.CONFIG_PARTITION, configuration))
        block.command(model.replay_word(count, list_address))
        return block

    def block(self, entries, configuration=0, revision="base"):
        list_address = self.place([entry.encode() for entry in entries])
        return self.run(list_address, len(entries), configuration, revision)


HAND_TRIANGLES = [(7, 0, 2), (2, 2, 2), (2, 5, 8), (6, 0, 7)]


def hand_vertex(local, last=0):
    return (last << 96) | (7 << 64) | (0x77 << 32) | (0xA000 + 16 * local)


class ModelTest(unittest.TestCase):
    def expect_pass_and_fail(self, name, good, bad):
        print(f"\n  {name}: good input gives {len(good)} problems")
        self.assertEqual(good, [])
        print(f"  {name}: bad input detected ({bad[0] if bad else 'not detected'})")
        self.assertNotEqual(bad, [])

    # Work one meshlet by hand: triangle 2 uses local index 8 of 8
    def test_hand_worked_meshlet(self):
        scene = Scene()
        block = scene.block([scene.meshlet(HAND_TRIANGLES, 8, 0b1111, 0x77)])
        expected = model.Block(model.Memory())
        expected.raster[0] = [0x01003, 0x01041, 0x83002]
        expected.vertex[0] = [hand_vertex(0), hand_vertex(2), hand_vertex(6), hand_vertex(7, 1)]
        wrong = model.Block(model.Memory())
        wrong.raster[0] = [0x00043, 0x01041, 0x83002]
        wrong.vertex[0] = expected.vertex[0]
        self.expect_pass_and_fail("hand-worked meshlet", compare_block(expected, block), compare_block(wrong, block))

    def test_flip_winding(self):
        scene = Scene()
        entry = scene.meshlet(HAND_TRIANGLES, 8, 0b1011, 0x77)
        plain = scene.block([entry]).raster[0]
        flip = scene.block([entry], 1 << model.FLIP_WINDING_BIT).raster[0]
        self.assertEqual(flip, [0x00043, 0x01041, 0x800C2])
        self.expect_pass_and_fail("flip winding", flipped(plain, flip), flipped(plain, plain))

    # Skipped entries take no place, data errors keep theirs
    def test_rotation(self):
        scene = Scene()
        good = [scene.meshlet([(0, 1, 2)], 3, 1, 0x100 + n) for n in range(5)]
        error = scene.meshlet([(0, 1, 2)], 3, 1, 0x1EE)
        scene.memory.set_error(error.vertex_address)
        malformed = scene.meshlet([(0, 1, 2)], 3, 1, 0x1FF)
        malformed.vertex_count = 65
        listed = scene.meshlet([(0, 1, 2)], 3, 1, 0x1DD)
        entries = [good[0], malformed, good[1], error, good[2], good[3], listed, good[4]]
        list_address = scene.place([entry.encode() for entry in entries])
        scene.memory.set_error(list_address + 6 * model.BEAT_BYTES)
        block = scene.run(list_address, len(entries))
        partitions = [meshlet.partition for meshlet in block.meshlets]
        self.assertEqual([meshlet.status for meshlet in block.meshlets][1:4], ["skipped", "sent", "data error"])
        self.assertEqual(block.raster[2], [])
        expected = [0, None, 1, 2, 3, 0, None, 1]
        self.expect_pass_and_fail("rotation", compare("partitions", expected, partitions),
                                  compare("partitions", [0, 1, 2, 3, 0, 1, 2, 3], [p or 0 for p in partitions]))

    def test_spare_bit(self):
        scene = Scene()
        entries = [scene.meshlet(HAND_TRIANGLES * 8, 8, 0x5 << 9, 0x200 + n) for n in range(6)]
        clear = scene.block(entries)
        base = scene.block(entries, 1 << model.SPARE_BIT)
        respin = scene.block(entries, 1 << model.SPARE_BIT, revision="respin")
        keep_all = scene.block([Entry(**{**entry.__dict__, "keep_all": 1}) for entry in entries])
        self.assertEqual(compare_block(keep_all, respin), [])
        self.expect_pass_and_fail("spare bit in the base", compare_block(clear, base), compare_block(clear, respin))

    def test_stream_rules(self):
        good = []
        for name, *_ in generate_cases.CASES:
            case = generate_cases.build_case(name)
            block = model.Block(case.memory)
            block.run(word for _, word in case.commands)
            for partition in range(model.PARTITIONS):
                good += stream_rules(block.raster[partition], block.vertex[partition])
            if len(block.vertex[0]) > 4:
                sample = block
        bad = stream_rules(sample.raster[0], sample.vertex[0][:3] + sample.vertex[0][4:])
        self.expect_pass_and_fail("stream rules on every case", good, bad)

    # Write a case, read it back as the bench does, and run the model from the files
    def test_case_files(self):
        with tempfile.TemporaryDirectory() as folder:
            root = Path(folder)
            generate_cases.write_case(generate_cases.build_case("malformed"), root, "base")
            good = case_problems(root / "malformed")
            raster = root / "malformed" / "raster_2.hex"
            lines = raster.read_text().splitlines()
            lines[7] = f"{int(lines[7], 16) ^ 0x40:05x}"
            raster.write_text("\n".join(lines) + "\n")
            bad = case_problems(root / "malformed")
        self.expect_pass_and_fail("case files read back", good, bad)


if __name__ == "__main__":
    unittest.main(verbosity=2)
