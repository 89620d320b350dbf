import os
import re
from dataclasses import dataclass

from network import WEIGHT_WORDS, Network
from pool import Pool
from stream import parse

CONFIG_LINES = 34
COUNT_DIGITS = 8


@dataclass
class PhaseSummary:
    packets: int
    drops: int
    scores: int


def simulate(phases):
    """score every phase's stream with that phase's network; ring and window state carry over"""
    pool = Pool()
    summaries = []
    for memory, config, beats, weighted_only in phases:
        network = Network(memory, config[2:], config[0] & 0xF)
        parsed = parse(beats)
        if parsed.pending:
            raise ValueError("a phase stream must end with tlast")
        before = len(pool.scores)
        for header, patch in parsed.packets:
            score, weight = network.score(patch)
            pool.add(header, score, weight, config[1] & 0xFF, weighted_only)
        summaries.append(PhaseSummary(len(parsed.packets), parsed.drops,
                                      len(pool.scores) - before))
    return pool, summaries


def lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def render(phases, pool, summaries):
    files = {"phases.hex": lines([len(phases)], COUNT_DIGITS)}
    for number, (phase, summary) in enumerate(zip(phases, summaries)):
        memory, config, beats, weighted_only = phase
        prefix = "phase%d_" % number
        files[prefix + "weights.hex"] = lines(memory, 16)
        files[prefix + "config.hex"] = lines(config, 8)
        files[prefix + "control.hex"] = lines([weighted_only], COUNT_DIGITS)
        files[prefix + "stream.hex"] = "".join("%d%032x\n" % beat for beat in beats)
        files[prefix + "beats.hex"] = lines([len(beats)], COUNT_DIGITS)
        files[prefix + "packets.hex"] = lines([summary.packets], COUNT_DIGITS)
        files[prefix + "drops.hex"] = lines([summary.drops], COUNT_DIGITS)
        files[prefix + "score_count.hex"] = lines([summary.scores], COUNT_DIGITS)
    files["scores.hex"] = lines(pool.scores, 16)
    files["scores_count.hex"] = lines([len(pool.scores)], COUNT_DIGITS)
    files["window_cycles.hex"] = lines(pool.delays, COUNT_DIGITS)
    files["results.hex"] = lines(pool.results, 16)
    files["results_count.hex"] = lines([len(pool.results)], COUNT_DIGITS)
    return files


def write(directory, files):
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        if name.endswith(".hex"):
            os.remove(os.path.join(directory, name))
    for name, text in sorted(files.items()):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)


def read_words(path, digits, count=None):
    if not os.path.isfile(path):
        raise ValueError("missing %s" % path)
    pattern = re.compile("[0-9a-f]{%d}" % digits)
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not pattern.fullmatch(line):
                raise ValueError("%s:%d: expected %d hex digits" % (path, number, digits))
            words.append(int(line, 16))
    if count is not None and len(words) != count:
        raise ValueError("%s: %d lines, expected %d" % (path, len(words), count))
    return words


def read_phases(directory):
    count = read_words(os.path.join(directory, "phases.hex"), COUNT_DIGITS, 1)[0]
    phases = []
    for number in range(count):
        prefix = os.path.join(directory, "phase%d_" % number)
        memory = read_words(prefix + "weights.hex", 16, WEIGHT_WORDS)
        config = read_words(prefix + "config.hex", 8, CONFIG_LINES)
        weighted_only = read_words(prefix + "control.hex", COUNT_DIGITS, 1)[0]
        if weighted_only > 1:
            raise ValueError("%scontrol.hex: WEIGHTED_ONLY must be 0 or 1" % prefix)
        length = read_words(prefix + "beats.hex", COUNT_DIGITS, 1)[0]
        stream = read_words(prefix + "stream.hex", 33, length)
        beats = []
        for word in stream:
            if word >> 128 > 1:
                raise ValueError("%sstream.hex: tlast digit must be 0 or 1" % prefix)
            beats.append((word >> 128, word & ((1 << 128) - 1)))
        phases.append((memory, config, beats, weighted_only))
    return phases


def check(directory):
    """recompute every expected file of one scenario from its stimulus files"""
    try:
        phases = read_phases(directory)
        pool, summaries = simulate(phases)
    except (ValueError, AssertionError, IndexError) as error:
        return ["%s: %s" % (directory, error)]
    expected = render(phases, pool, summaries)
    present = {name for name in os.listdir(directory) if name.endswith(".hex")}
    errors = ["%s: unexpected file %s" % (directory, name)
              for name in sorted(present - set(expected))]
    for name, text in sorted(expected.items()):
        path = os.path.join(directory, name)
        if name not in present:
            errors.append("%s: missing" % path)
            continue
        with open(path) as handle:
            found = handle.read()
        if found == text:
            continue
        wanted = text.splitlines()
        got = found.splitlines()
        for number in range(max(len(wanted), len(got))):
            left = wanted[number] if number < len(wanted) else "<none>"
            right = got[number] if number < len(got) else "<none>"
            if left != right:
                errors.append("%s:%d: model gives %s, file has %s" % (path, number + 1, left, right))
                break
    return errors
