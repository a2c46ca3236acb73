#!/usr/bin/env python3
# Lastovo-LDPC test-case generator

import argparse
import dataclasses
import pathlib
import sys
import textwrap
import time

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO / "model"))

import lastovo_model as model  # noqa: E402

# Noise levels (standard deviation against symbols +1 and -1)
CLEAN = 0.0
MODERATE = 0.35
WORKLOAD = 0.40
STUCK = 0.48
HEAVY = 0.6


@dataclasses.dataclass
class Codeword:
    sigma: float
    llr_table: int = model.RESET_LLR_TABLE
    offset: int = model.RESET_OFFSET
    # None takes the iteration at which the codeword two before gave up
    max_iter: int = model.RESET_MAX_ITER
    give_up: int = model.RESET_GIVE_UP
    last_beat: int = model.BEATS - 1
    missing_last: bool = False
    never_converges: bool = False
    repeat: bool = False

    @property
    def config(self):
        return (self.llr_table, self.offset, self.max_iter, self.give_up)


def table(values):
    return sum((v & 0xF) << (4 * i) for i, v in enumerate(values))


# Case list
CASES = [
    ("smoke", 11, "Two codewords at moderate noise with the reset register values.",
     [Codeword(MODERATE), Codeword(MODERATE)]),
    ("workload", 12, "Sixteen codewords with the reset register values, decoded back to back"
     " for the iteration-time figure.",
     [Codeword(WORKLOAD) for _ in range(16)]),
    ("config", 13, "LLR tables and offsets that change from codeword to codeword. The inverted table of"
     " codeword 2 makes the decoder converge to the complement of the codeword sent, which is also a"
     " codeword because every check has an even row weight.",
     [Codeword(WORKLOAD, offset=0),
      Codeword(WORKLOAD, llr_table=table([7, 6, 4, 2, -2, -4, -6, -8]), offset=2),
      Codeword(WORKLOAD, llr_table=table([-7, -5, -3, -1, 1, 3, 5, 7]), offset=1),
      Codeword(WORKLOAD, offset=15, max_iter=8, give_up=3),
      Codeword(WORKLOAD, llr_table=table([3, 2, 1, 1, -1, -1, -2, -3]), offset=3),
      Codeword(WORKLOAD, llr_table=table([7, 3, 0, 0, 0, 0, -3, -7]), offset=1, max_iter=8, give_up=2)]),
    ("limits", 14, "Iteration limits and give-up windows at their extremes. Codewords 5, 6, 7 and 9"
     " repeat the codeword before them. Codeword 7 sets MAX_ITER to the iteration at which codeword 5"
     " gave up, so both stop rules apply at one judgement. The generator checks that the heavy-noise"
     " codeword never reaches a count of 0 in its 255 iterations.",
     [Codeword(WORKLOAD, max_iter=0),
      Codeword(CLEAN, max_iter=0),
      Codeword(STUCK, max_iter=1),
      Codeword(WORKLOAD, max_iter=255),
      Codeword(STUCK, give_up=0),
      Codeword(STUCK, give_up=1, repeat=True),
      Codeword(STUCK, give_up=255, repeat=True),
      Codeword(STUCK, give_up=1, max_iter=None, repeat=True),
      Codeword(HEAVY, max_iter=255, give_up=0, never_converges=True),
      Codeword(HEAVY, max_iter=255, give_up=1, never_converges=True, repeat=True)]),
    ("frame", 15, "Framing errors followed by a normal codeword, with the reset register values.",
     [Codeword(WORKLOAD, last_beat=100),
      Codeword(WORKLOAD, missing_last=True),
      Codeword(WORKLOAD)]),
]


def hex_lines(values, digits):
    return "".join(f"{v:0{digits}x}\n" for v in values)


def run_case(code, decoder, name, seed, words):
    rng = np.random.default_rng(seed)
    lines = {"info": [len(words)], "in": [], "frame": [], "cfg": [], "out": [], "stat": []}
    rows = []
    codeword = codes = None
    for index, word in enumerate(words):
        started = time.monotonic()
        both_limits = word.max_iter is None
        if both_limits:
            word = dataclasses.replace(word, max_iter=rows[index - 2][2].iterations)

        # Encode, send and quantize, or resend the previous codeword
        if not word.repeat:
            payload = rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8)
            codeword = code.encode(payload)
            codes = model.quantize(model.transmit(codeword, word.sigma, rng))
        received = model.frame_codes(codes, word.last_beat)
        frame_error = word.missing_last or word.last_beat != model.BEATS - 1

        # Decode with the configuration in force
        result = decoder.decode(received, llr_table=word.llr_table, offset=word.offset,
                                max_iter=word.max_iter, give_up=word.give_up, frame_error=frame_error)
        if word.never_converges and min(result.counts) == 0:
            sys.exit(f"{name} codeword {index} converged, expected it never to")
        if both_limits and not (result.gave_up and result.iterations == word.max_iter):
            sys.exit(f"{name} codeword {index} did not give up at MAX_ITER")
        errors = int((result.hard != codeword).sum())

        lines["in"] += model.input_beats(received)
        lines["frame"].append(word.last_beat | (int(word.missing_last) << 12))
        lines["cfg"] += list(word.config)
        lines["out"] += model.payload_beats(result.hard)
        lines["stat"].append(result.status)
        rows.append((index, word, result, errors))
        print(f"{name} {index}: sigma {word.sigma}, iterations {result.iterations}, unsatisfied {result.unsat},"
              f" converged {int(result.converged)}, gave up {int(result.gave_up)},"
              f" frame error {int(result.frame_error)}, bit errors {errors}"
              f" ({time.monotonic() - started:.1f} s)", flush=True)
    return lines, rows


def write_case(folder, name, lines):
    digits = {"info": 8, "in": 24, "frame": 8, "cfg": 8, "out": 16, "stat": 8}
    for kind, values in lines.items():
        (folder / f"{name}.{kind}.hex").write_text(hex_lines(values, digits[kind]))


def simple_table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    return [rule, lines[0], rule] + lines[1:] + [rule]


def readme(cases, timing):
    text = [
        "Test cases",
        "==========",
        "",
        "The cases are written by ``scripts/gen_cases.py`` with fixed seeds, from the reference model in",
        "``model/``. Rerun ``python3 scripts/gen_cases.py`` after a change to the model, the code or the",
        "schedule. Every file holds plain hex, one value a line, for ``$readmemh``.",
        "",
        "Each codeword is a random payload, encoded with the free parity bits at 0 and sent as symbols",
        "+1 (bit 0) and -1 (bit 1) with Gaussian noise of standard deviation sigma. The received value",
        f"``y`` is quantized with a read-level spacing of {model.READ_STEP}:"
        f" code ``3 - floor(y / {model.READ_STEP})``,",
        "limited to 0 to 7, so code 0 is the most confident 0 and code 7 the most confident 1. Equal",
        "spacing matches the equal steps of the reset LLR table (7, 5, 3, 1, -1, -3, -5, -7).",
        "",
        "At each judgement the stop rules are applied in their order, so a codeword whose stale counter",
        "reaches ``GIVE_UP`` at the judgement where the iteration count reaches ``MAX_ITER`` reports",
        "that it gave up.",
        "",
        "Files",
        "-----",
        "",
        "A case ``NAME`` holds K codewords, which are decoded one after the other in file order.",
        "",
        "==================== ===================== ==================================================",
        "File                 Lines                 Value",
        "==================== ===================== ==================================================",
        "``NAME.info.hex``    1                     K",
        "``NAME.in.hex``      512 a codeword        input beat, code ``i`` in bits ``3i+2`` to ``3i``",
        "``NAME.frame.hex``   1 a codeword          bits 9:0 the beat with ``in_last``, bit 12 set when",
        "                                           ``in_last`` is 0 on beat 511",
        "``NAME.cfg.hex``     4 a codeword          ``LLR_TABLE``, ``OFFSET``, ``MAX_ITER``, ``GIVE_UP``",
        "``NAME.out.hex``     224 a codeword        payload beat, bit ``i`` is variable ``64k + i``",
        "``NAME.stat.hex``    1 a codeword          expected ``LAST_STATUS``",
        "``timing.hex``       3                     iteration cycles at 16 and at 8 lanes, load cycles",
        "                                           at 16 lanes",
        "==================== ===================== ==================================================",
        "",
        "Beats after a cut-short codeword's ``in_last`` are 0 in ``NAME.in.hex`` and are not sent.",
        "",
        "Timing",
        "------",
        "",
        "The iteration figures come from the schedule and the gap rule: 128 issue cycles a residue class",
        "times the residues, the gaps between columns and the drain of 12 cycles. The load figure",
        "assumes a beat accepted every other cycle from cycle 0 and counts through the judgement after",
        "load. It is informative only.",
        "",
        "================================= ======",
        "Figure                            Cycles",
        "================================= ======",
        f"Iteration at 16 lanes             {timing[0]}",
        f"Iteration at 8 lanes              {timing[1]}",
        f"Load at 16 lanes                  {timing[2]}",
        "================================= ======",
        "",
        "Cases",
        "-----",
        "",
    ]
    for name, seed, description, rows in cases:
        text += [name, "~" * len(name), "", textwrap.fill(f"{description} Seed {seed}.", 100), ""]
        body = []
        for index, word, result, errors in rows:
            body.append([index, word.sigma, f"0x{word.llr_table:08X}", word.offset, word.max_iter, word.give_up,
                         "none" if word.missing_last else word.last_beat, result.iterations, result.unsat,
                         int(result.converged), int(result.gave_up), int(result.frame_error), errors])
        text += simple_table(["Codeword", "Sigma", "LLR_TABLE", "OFFSET", "MAX_ITER", "GIVE_UP", "Frame",
                              "Iterations", "Unsatisfied", "Converged", "Gave up", "Frame error", "Bit errors"],
                             body)
        text.append("")
    text += [
        "The Frame column gives the beat that carries ``in_last``, or none where ``in_last`` is missing",
        "on beat 511. Bit errors count the hard decisions of all 16,384 variables that differ from the",
        "codeword sent.",
        "",
    ]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Write the Lastovo-LDPC test cases.")
    parser.add_argument("--out", type=pathlib.Path, default=REPO / "tests" / "cases",
                        help="folder for the case files")
    args = parser.parse_args()
    started = time.monotonic()
    args.out.mkdir(parents=True, exist_ok=True)

    code = model.load_code()
    schedule = model.load_schedule()
    decoder = model.Decoder(code, schedule.ORDER)

    # Write every case
    summary = []
    for name, seed, description, words in CASES:
        lines, rows = run_case(code, decoder, name, seed, words)
        write_case(args.out, name, lines)
        summary.append((name, seed, description, rows))

    # Write the schedule's predictions
    timing = [model.iteration_cycles(code, schedule.ORDER, schedule.FIRST16, 16),
              model.iteration_cycles(code, schedule.ORDER, schedule.FIRST8, 8),
              model.load_cycles(code, 16)]
    (args.out / "timing.hex").write_text(hex_lines(timing, 8))
    print(f"timing: {timing[0]} cycles an iteration at 16 lanes, {timing[1]} at 8 lanes,"
          f" load {timing[2]} cycles at 16 lanes", flush=True)

    (args.out / "README.rst").write_text(readme(summary, timing))
    size = sum(path.stat().st_size for path in args.out.iterdir())
    print(f"wrote {args.out} ({size} bytes) in {time.monotonic() - started:.1f} s", flush=True)


if __name__ == "__main__":
    main()
