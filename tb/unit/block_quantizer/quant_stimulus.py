"""Stimulus and expected streams for the block quantizer unit testbench.

python3 quant_stimulus.py stimulus OUT       write OUT/stimulus.txt and OUT/expected.txt
python3 quant_stimulus.py check OUT          compare OUT/observed.txt with OUT/expected.txt

The expected values follow the formulas of the specification's Calibration and
Block quantizer sections, written out here and checked against the project's
bit-exact model functions before they are used.
"""

import random
import sys
from pathlib import Path

ELEMENTS = 128
SAMPLES = 64
UNITY = (0x4000, 0)


def calibrate(raw_i, raw_q, trim_i, trim_q):
    product_i = raw_i * trim_i - raw_q * trim_q
    product_q = raw_i * trim_q + raw_q * trim_i
    clamp = lambda value: max(-131072, min(131071, value))
    return clamp((product_i + 8192) >> 14), clamp((product_q + 8192) >> 14)


def exponent(peak):
    for shift in range(12):
        if peak <= 127 << shift:
            return shift
    return 11


def quantize(value, shift):
    if shift == 0:
        rounded = abs(value)
    else:
        rounded = (abs(value) + (1 << (shift - 1))) >> shift
    rounded = min(127, rounded)
    return -rounded if value < 0 else rounded


def signed16(value):
    return value - 65536 if value & 0x8000 else value


class Ping:
    def __init__(self, trims, raw):
        self.trims = list(trims)
        self.raw = raw                  # raw[cell][sample][element] = (I, Q)
        self.cells = []
        for cell_samples in raw:
            calibrated = [[calibrate(i, q, *self.trims[element]) for element, (i, q) in enumerate(row)]
                          for row in cell_samples]
            shifts = []
            quantized = []
            energy = 0
            for element in range(ELEMENTS):
                peak = max(max(abs(calibrated[t][element][0]), abs(calibrated[t][element][1]))
                           for t in range(SAMPLES))
                shift = exponent(peak)
                values = [(quantize(calibrated[t][element][0], shift),
                           quantize(calibrated[t][element][1], shift)) for t in range(SAMPLES)]
                element_energy = sum(i * i + q * q for i, q in values)
                energy += element_energy << (2 * shift)
                shifts.append(shift)
                quantized.append(values)
            self.cells.append((calibrated, shifts, quantized, energy))

    def streams(self, first_cell=0):
        x, words, energies = [], [], []
        for cell, (_, shifts, quantized, energy) in enumerate(self.cells, first_cell):
            for element in range(ELEMENTS):
                for t in range(SAMPLES):
                    value_i, value_q = quantized[element][t]
                    x.append(f"x {cell:02x} {element:02x} {t:02x} {value_i & 255:02x} "
                             f"{value_q & 255:02x} {shifts[element]:x}")
                for t in range(0, SAMPLES, 2):
                    (i0, q0), (i1, q1) = quantized[element][t], quantized[element][t + 1]
                    word = ((q1 & 255) << 24) | ((i1 & 255) << 16) | ((q0 & 255) << 8) | (i0 & 255)
                    words.append(f"w {word:08x}")
            energies.append(f"e {cell:02x} {energy:013x}")
        return x, words, energies


def cross_check(pings):
    """The formulas above must agree with the bit-exact model, energies included."""
    from types import SimpleNamespace

    import numpy as np
    sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
    from model import arithmetic, exact

    for ping in pings:
        trims = np.array(ping.trims)
        raw = np.array(ping.raw).reshape(-1, ELEMENTS, 2)
        model_ping = SimpleNamespace(settings=SimpleNamespace(trims=trims),
                                     raw_i=raw[:, :, 0], raw_q=raw[:, :, 1])
        quantized = exact.quantize_ping(model_ping)
        assert [int(value) for value in quantized.cell_energy] == [cell[3] for cell in ping.cells]
        assert (quantized.exponent == np.array([cell[1] for cell in ping.cells])).all()
        for cell, cell_samples in enumerate(ping.raw):
            raw = np.array(cell_samples)          # (64, 128, 2)
            model_i, model_q = arithmetic.calibrate(raw[:, :, 0], raw[:, :, 1], trims[:, 0], trims[:, 1])
            calibrated = np.array(ping.cells[cell][0])
            assert (model_i == calibrated[:, :, 0]).all() and (model_q == calibrated[:, :, 1]).all()
            peak = np.maximum(np.abs(model_i), np.abs(model_q)).max(axis=0)
            shifts = arithmetic.block_exponent(peak)
            assert list(shifts) == ping.cells[cell][1]
            quantized = np.array(ping.cells[cell][2])      # (128, 64, 2)
            assert (arithmetic.quantize(model_i, shifts[None, :]) == quantized[:, :, 0].T).all()
            assert (arithmetic.quantize(model_q, shifts[None, :]) == quantized[:, :, 1].T).all()


def random_raw(rng, cells, saturate=()):
    """Samples with one amplitude per element and cell, spread over the range."""
    raw = []
    for _ in range(cells):
        scales = [1 << rng.randrange(0, 16) for _ in range(ELEMENTS)]
        cell = []
        for _ in range(SAMPLES):
            row = []
            for element in range(ELEMENTS):
                if element in saturate:
                    row.append((-32768, -32768))
                else:
                    scale = scales[element]
                    row.append((rng.randrange(-scale, scale), rng.randrange(-scale, scale)))
            cell.append(row)
        raw.append(cell)
    return raw


def build(out):
    rng = random.Random(2024)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    segments = []            # (mode, x, words, energies, overruns)

    def send_cells(raw, first_cell=0, gap=12):
        for cell, cell_samples in enumerate(raw, first_cell):
            for t, row in enumerate(cell_samples):
                lines.append(f"frame {cell * SAMPLES + t:04x}")
                lines.extend(f"{value_i & 0xFFFF:04x} {value_q & 0xFFFF:04x}" for value_i, value_q in row)
                lines.append(f"idle {gap}")

    def random_trims():
        trims = []
        for element in range(ELEMENTS):
            magnitude = rng.choice((0x4000, 0x7FFF, 0x2000, 0x5A82))
            trims.append((signed16(rng.randrange(-magnitude, magnitude) & 0xFFFF),
                          signed16(rng.randrange(-magnitude, magnitude) & 0xFFFF)))
        trims[0] = (-32768, -32768)
        trims[1] = (32767, 32767)
        return trims

    pings = []

    # unity trims after reset, random stalls on both streams
    lines.append("ping")
    lines.append("ready 2 2")
    lines.append("idle 200")
    ping = Ping([UNITY] * ELEMENTS, random_raw(rng, 2))
    send_cells(ping.raw)
    lines.append("idle 40000")
    pings.append(ping)
    segments.append(("full",) + ping.streams() + (0,))

    # new trims, then writes after the ping start that belong to the next ping
    trims = random_trims()
    for element, (trim_i, trim_q) in enumerate(trims):
        lines.append(f"trim {element:02x} {trim_i & 0xFFFF:04x}{trim_q & 0xFFFF:04x}")
    lines.append("ping")
    lines.append("ready 3 2")
    next_trims = list(trims)
    for element in (0, 5, 77, 127):
        value = (signed16(rng.randrange(65536)), signed16(rng.randrange(65536)))
        next_trims[element] = value
        lines.append(f"trim {element:02x} {value[0] & 0xFFFF:04x}{value[1] & 0xFFFF:04x}")
    next_trims[9] = (-32768, -32768)
    lines.append(f"trim 09 80008000")
    lines.append("idle 200")
    ping = Ping(trims, random_raw(rng, 2, saturate=(0,)))
    send_cells(ping.raw)
    lines.append("idle 20000")
    pings.append(ping)
    segments.append(("full",) + ping.streams() + (0,))

    # the late writes apply now, element 9 saturates
    lines.append("ping")
    lines.append("ready 1 1")
    lines.append("idle 200")
    ping = Ping(next_trims, random_raw(rng, 1, saturate=(9,)))
    send_cells(ping.raw, gap=2)
    lines.append("idle 12000")
    pings.append(ping)
    segments.append(("full",) + ping.streams() + (0,))

    # writes before and after a start under the ping register hold, which
    # keeps every trim, and the next start takes them all
    held_trims = list(next_trims)
    for element in (2, 9, 64, 126):
        value = (signed16(rng.randrange(65536)), signed16(rng.randrange(65536)))
        held_trims[element] = value
        lines.append(f"trim {element:02x} {value[0] & 0xFFFF:04x}{value[1] & 0xFFFF:04x}")
    lines.append("held")
    for element in (3, 64):
        value = (signed16(rng.randrange(65536)), signed16(rng.randrange(65536)))
        held_trims[element] = value
        lines.append(f"trim {element:02x} {value[0] & 0xFFFF:04x}{value[1] & 0xFFFF:04x}")
    lines.append("idle 200")
    ping = Ping(next_trims, random_raw(rng, 1))
    send_cells(ping.raw, gap=2)
    lines.append("idle 12000")
    pings.append(ping)
    segments.append(("full",) + ping.streams() + (0,))

    lines.append("ping")
    lines.append("idle 200")
    next_trims = held_trims
    ping = Ping(next_trims, random_raw(rng, 1))
    send_cells(ping.raw, gap=2)
    lines.append("idle 12000")
    pings.append(ping)
    segments.append(("full",) + ping.streams() + (0,))

    # no MAC ready: the readout stops with sixteen beats queued, so the SRAM
    # stream gets eight words, and the third cell overruns
    lines.append("ping")
    lines.append("ready 0 1")
    lines.append("idle 200")
    ping = Ping(next_trims, random_raw(rng, 3))
    send_cells(ping.raw)
    lines.append("idle 2000")
    pings.append(ping)
    _, words, _ = ping.streams()
    segments.append(("full", [], words[:8], [], 1))

    # ping start in the middle of the second cell's readout
    lines.append("ping")
    lines.append("ready 1 1")
    lines.append("idle 200")
    ping = Ping(next_trims, random_raw(rng, 2))
    send_cells(ping.raw)
    lines.append("idle 3000")
    pings.append(ping)
    segments.append(("prefix",) + ping.streams() + (0,))

    # recovery, cells 5 and 6 of a longer record, random stalls again
    lines.append("ping")
    lines.append("ready 2 3")
    lines.append("idle 200")
    ping = Ping(next_trims, random_raw(rng, 2))
    send_cells(ping.raw, first_cell=5)
    lines.append("idle 40000")
    pings.append(ping)
    segments.append(("full",) + ping.streams(first_cell=5) + (0,))
    lines.append("end")

    cross_check(pings)
    (out / "stimulus.txt").write_text("\n".join(lines) + "\n")
    with open(out / "expected.txt", "w") as handle:
        for mode, x, words, energies, overruns in segments:
            handle.write(f"ping {mode} {len(x)} {len(words)} {len(energies)} {overruns}\n")
            for line in x + words + energies:
                handle.write(line + "\n")
    print(f"{len(segments)} pings, {len(lines)} stimulus lines")


def check(out):
    out = Path(out)
    expected_lines = (out / "expected.txt").read_text().split("\n")
    observed_lines = (out / "observed.txt").read_text().split("\n")

    expected = []
    position = 0
    while position < len(expected_lines) and expected_lines[position]:
        _, mode, x_count, w_count, e_count, overruns = expected_lines[position].split()
        position += 1
        streams = {}
        for kind, count in (("x", int(x_count)), ("w", int(w_count)), ("e", int(e_count))):
            streams[kind] = expected_lines[position:position + count]
            position += count
        expected.append((mode, streams, int(overruns)))

    observed = []
    for line in observed_lines:
        if line == "ping":
            observed.append({"x": [], "w": [], "e": [], "o": 0})
        elif line.startswith("o"):
            observed[-1]["o"] += 1
        elif line:
            if not observed:
                print(f"event before the first ping start: {line}")
                return 1
            observed[-1][line[0]].append(line)

    failures = 0
    if len(observed) != len(expected):
        print(f"{len(observed)} ping starts observed, {len(expected)} expected")
        failures += 1
    for number, ((mode, streams, overruns), seen) in enumerate(zip(expected, observed)):
        for kind in ("x", "w", "e"):
            want, got = streams[kind], seen[kind]
            if mode == "prefix":
                want = want[:len(got)]
            if len(want) != len(got) or want != got:
                failures += 1
                mismatch = next((k for k in range(min(len(want), len(got))) if want[k] != got[k]), None)
                print(f"ping {number} {kind}: {len(got)} observed, {len(want)} expected, "
                      f"first difference at {mismatch}")
                if mismatch is not None:
                    print(f"  expected {want[mismatch]}\n  observed {got[mismatch]}")
        if seen["o"] != overruns:
            failures += 1
            print(f"ping {number}: {seen['o']} overruns observed, {overruns} expected")
        if mode == "prefix" and len(seen["x"]) in (0, len(streams["x"])):
            failures += 1
            print(f"ping {number}: the ping start did not cut the readout")
    print(f"{len(expected)} pings checked, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("stimulus", "check"):
        sys.exit(__doc__)
    sys.exit(build(sys.argv[2]) if sys.argv[1] == "stimulus" else check(sys.argv[2]))
