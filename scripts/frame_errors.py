#!/usr/bin/env python3
# Frame error rate against full min-sum

import argparse
import multiprocessing
import pathlib
import sys
import time

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[1]


class FullMinSum:
    """Column-layered offset min-sum that keeps every edge's variable message."""

    def __init__(self, model, code, order):
        self.model = model
        self.decoder = model.Decoder(code, order)
        self.decoder._column = self._column
        self.magnitude = None
        self.sign = None

    def decode(self, codes, max_iter, give_up):
        model = self.model
        self.magnitude = np.full((model.CHECKS, model.ROW_WEIGHT), model.MAGNITUDE_MAX, dtype=np.int16)
        self.sign = np.zeros((model.CHECKS, model.ROW_WEIGHT), dtype=bool)
        return self.decoder.decode(codes, max_iter=max_iter, give_up=give_up)

    def _column(self, b, init):
        model = self.model
        decoder = self.decoder
        check = decoder.check[b]
        own = np.broadcast_to(decoder.own[b], check.shape).astype(np.int64)

        # Form the check messages from every other edge of the row
        if init:
            old_hard = False
            total = decoder.llr[b]
            variable = np.broadcast_to(total, check.shape)
        else:
            old_hard = decoder.hard[b]
            magnitudes = self.magnitude[check].copy()
            np.put_along_axis(magnitudes, own[..., None], np.int16(model.MAGNITUDE_MAX + 1), axis=2)
            signs = self.sign[check].copy()
            np.put_along_axis(signs, own[..., None], False, axis=2)
            magnitude = np.maximum(magnitudes.min(axis=2) - decoder.offset, 0)
            message = np.where(np.bitwise_xor.reduce(signs, axis=2), -magnitude, magnitude)
            total = np.clip(decoder.llr[b] + message.sum(axis=0, dtype=np.int16), model.TOTAL_MIN, model.TOTAL_MAX)
            variable = total - message

        # Store the new variable messages
        new_hard = total < 0
        self.magnitude[check, own] = np.minimum(np.abs(variable), model.MAGNITUDE_MAX)
        self.sign[check, own] = variable < 0
        decoder.summary_par[check] ^= old_hard ^ new_hard
        decoder.hard[b] = new_hard


def load_model(folder):
    sys.path.insert(0, str(folder))
    import lastovo_model
    return lastovo_model


def run_chunk(job):
    folder, decoder_name, sigma, seed, count, max_iter = job
    model = load_model(folder)
    code = model.load_code()
    order = model.load_schedule().ORDER
    if decoder_name == "model":
        decoder = model.Decoder(code, order)
    else:
        decoder = FullMinSum(model, code, order)
    rng = np.random.default_rng(seed)
    errors = 0
    iterations = 0
    for _ in range(count):
        payload = rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8)
        word = code.encode(payload)
        codes = model.quantize(model.transmit(word, sigma, rng))
        result = decoder.decode(codes, max_iter=max_iter, give_up=0)
        errors += int(not np.array_equal(result.payload, payload))
        iterations += result.iterations
    return decoder_name, sigma, errors, iterations, count


def main():
    parser = argparse.ArgumentParser(description="Measure the model's frame error rate against full min-sum.")
    parser.add_argument("--model", type=pathlib.Path, default=REPO / "model",
                        help="folder with lastovo_model.py and its generated tables")
    parser.add_argument("--sigma", type=float, nargs="+", default=[0.38, 0.40, 0.42, 0.44, 0.46, 0.48])
    parser.add_argument("--words", type=int, default=64, help="codewords per noise level")
    parser.add_argument("--max-iter", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=8)
    options = parser.parse_args()

    # Share each noise level's codewords between both decoders
    chunk = 8
    jobs = []
    for sigma in options.sigma:
        for start in range(0, options.words, chunk):
            seed = 1000 * round(sigma * 1000) + start
            for name in ("model", "full"):
                jobs.append((options.model.resolve(), name, sigma, seed, min(chunk, options.words - start),
                             options.max_iter))

    print(f"decoding {options.words} codewords at each of {len(options.sigma)} noise levels with the model "
          f"in {options.model} and with full min-sum, {options.jobs} processes", flush=True)
    start_time = time.monotonic()
    totals = {}
    with multiprocessing.Pool(options.jobs) as pool:
        for name, sigma, errors, iterations, count in pool.imap_unordered(run_chunk, jobs):
            entry = totals.setdefault((sigma, name), [0, 0, 0])
            entry[0] += errors
            entry[1] += iterations
            entry[2] += count

    # Print the table
    print(f"{'sigma':>6} {'model errors':>13} {'iterations':>10} {'full errors':>12} {'iterations':>10}")
    for sigma in options.sigma:
        model_errors, model_iterations, count = totals[(sigma, "model")]
        full_errors, full_iterations, _ = totals[(sigma, "full")]
        print(f"{sigma:6.2f} {model_errors:>8}/{count:<4} {model_iterations / count:10.1f} "
              f"{full_errors:>7}/{count:<4} {full_iterations / count:10.1f}")
    print(f"done in {time.monotonic() - start_time:.0f} s", flush=True)


if __name__ == "__main__":
    main()
