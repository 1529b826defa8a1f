#!/usr/bin/env python3
"""Writes the bench of the level valbonne_rng_feco from the locked bench, generator and vectors."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
LOCKED_VECTORS = ROOT / "tests" / "cases" / "bench"
LOCKED_ID = "524e4701"
LEVEL_ID = "524e4703"

BENCH_EDITS = [
    # time count, strobe tags and timed transfers
    ("  // expected result words, by type and channel\n",
     (HERE / "time_checks.sv").read_text() + "\n  // expected result words, by type and channel\n"),

    # the strobe of each expected record word
    ("    logic [63:0] word;\n    file = $fopen(path, \"r\");\n",
     "    logic [63:0] word;\n    int strobe;\n    int fields;\n    file = $fopen(path, \"r\");\n"),
    ("      void'($sscanf(line, \"%h\", word));\n",
     "      fields = $sscanf(line, \"%h %d\", word, strobe);\n"),
    ("        record_queue[word[59]].push_back(word);\n",
     "        record_queue[word[59]].push_back(word);\n"
     "        record_strobe[word[59]].push_back(fields == 2 ? strobe : -1);\n"),
    ("      expected = record_queue[channel].pop_front();\n",
     "      expected = with_tag(record_queue[channel].pop_front(), record_strobe[channel].pop_front());\n"),
    ("          repeat (b) void'(record_queue[a].pop_front());\n",
     "          repeat (b) void'(record_queue[a].pop_front());\n"
     "          repeat (b) void'(record_strobe[a].pop_front());\n"),

    # transfers at block cycles
    ("          if (feeding) fail(\"play while the previous block still plays\");\n          feeding = 1'b1;\n",
     "          if (feeding) fail(\"play while the previous block still plays\");\n          start_timed();\n"
     "          feeding = 1'b1;\n"),
    ("        \"join\": while (feeding) step();\n",
     "        \"join\": while (feeding || timed_open != 0) step();\n"),
    ("        \"note\": note(line.substr(5, line.len() - 2));\n",
     "        \"at\": begin\n"
     "          if ($sscanf(line, \"%s %d %d %s %h %h %h %d\", command, a, b, text, x, y, z, c) != 8 || a % 2 != 0 ||\n"
     "              (text != \"write\" && text != \"read\"))\n"
     "            fail({\"bad script line \", line});\n"
     "          else if (text == \"write\")\n"
     "            timed.push_back('{a, b, 1'b1, x[15:0], y, z, c});\n"
     "          else\n"
     "            timed.push_back('{a, b, 1'b0, x[15:0], z, y, c});\n"
     "        end\n"
     "        \"loadstrobes\": begin\n"
     "          if ($sscanf(line, \"%s %d %d\", command, a, b) != 3) fail({\"bad script line \", line});\n"
     "          else if (loads_on_strobe != a || loads_after_strobe != b)\n"
     "            fail($sformatf(\"%0d strobes in a loading cycle and %0d in the cycle before one, expected %0d and %0d\",\n"
     "                           loads_on_strobe, loads_after_strobe, a, b));\n"
     "          else\n"
     "            note($sformatf(\"%0d strobes in a loading cycle and %0d in the cycle before one\", a, b));\n"
     "        end\n"
     "        \"note\": note(line.substr(5, line.len() - 2));\n"),
]

GENERATOR_EDITS = [
    ("BLOCK_ID = 0x524E4701\n", "BLOCK_ID = 0x524E4703\n"),

    # number every strobe of a run, and give each expected record word its strobe
    ("        self.expected_count = 0\n", "        self.expected_count = 0\n        self.strobes = 0\n"),
    ("        self.command(f\"play {len(block)}\")\n",
     "        self.strobes += sum(1 for line in block if line[1] & 4)\n"
     "        self.command(f\"play {len(block)}\")\n"),
    ("    def expect(self, words):\n        self.expected.extend(words)\n",
     "    def expect(self, words, strobe=None):\n        self.expected.extend((word, strobe) for word in words)\n"),
    ("[f\"{word:016x}\" for word in self.expected]",
     "[f\"{word:016x}\" if strobe is None else f\"{word:016x} {strobe}\" for word, strobe in self.expected]"),
    ("        self.results = [None, None]\n", "        self.results = [None, None]\n        self.strobe_numbers = {}\n"),
    ("        gap = self.pending_gap\n        for row in block.cycles:\n"
     "            valid0, x0, rate0, valid1, x1, rate1, epoch = row\n",
     "        gap = self.pending_gap\n        strobe = self.run.strobes\n        for row in block.cycles:\n"
     "            valid0, x0, rate0, valid1, x1, rate1, epoch = row\n"
     "            if epoch:\n"
     "                self.strobe_numbers[self.channels[0].cycle] = strobe\n"
     "                strobe += 1\n"),
    ("                self.offer_record(record.words)\n",
     "                self.offer_record(record.words, self.strobe_numbers[record.cycle])\n"),
    ("    def offer_record(self, words):\n", "    def offer_record(self, words, strobe):\n"),
    ("        if not self.holding:\n            self.run.expect(words)\n",
     "        if not self.holding:\n            self.run.expect(words, strobe)\n"),
    ("            self.fifo_free -= RECORD_WORDS\n            self.run.expect(words)\n",
     "            self.fifo_free -= RECORD_WORDS\n            self.run.expect(words, strobe)\n"),

    # time cases at the end of the tracking run
    ("    bench.check_counters()\n    return bench.run\n\n\ndef error_chips(",
     "    bench.check_counters()\n    time_cases(bench, sources)\n    return bench.run\n\n\ndef error_chips("),
    ("\nRUNS = {\n", "\n" + (HERE / "time_cases.py").read_text() + "\n\nRUNS = {\n"),
]


def edit(path, edits):
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"make_bench: {path} does not hold this text exactly once:\n{old}")
        text = text.replace(old, new)
    path.write_text(text)


def lines(path):
    return path.read_text().splitlines()


def compare(copy_folder):
    """The copy's scripts must be the locked ones apart from the expected ID, the strobe numbers of
    the expected records and the time cases that end the tracking run."""
    faults = []
    locked_files = sorted(LOCKED_VECTORS.iterdir())
    copy_names = sorted(path.name for path in copy_folder.iterdir())
    if copy_names != [path.name for path in locked_files]:
        faults.append(f"files {copy_names}, locked {[path.name for path in locked_files]}")
    for locked in locked_files:
        copy = copy_folder / locked.name
        if not copy.is_file():
            continue
        old = lines(locked)
        new = lines(copy)
        if locked.suffix == ".exp":
            new = [line.split()[0] if line[:1] != "#" else line for line in new]
        if locked.suffix == ".cmd":
            new = [line.replace(f" {LEVEL_ID} ", f" {LOCKED_ID} ") if line.startswith("read 0000 ") else line
                   for line in new]
        if locked.stem == "tracking":
            ending = old[-2:] if locked.suffix == ".cmd" else []
            old = old[:len(old) - len(ending)]
            if new[:len(old)] != old or new[len(new) - len(ending):] != ending:
                faults.append(f"{locked.name} does not begin with the locked lines")
        elif new != old:
            first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            faults.append(f"{locked.name} differs from the locked file at line {first + 1}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=pathlib.Path, help="folder of the copy")
    arguments = parser.parse_args()
    out = arguments.out

    # The generator imports the model from beside itself and reads FFT_WIDTH from the package, so
    # the model comes along and the copy links to the repository's RTL.
    for name in ["tb/valbonne_rng_tb.sv", "tb/gen_vectors.py"] + \
            [str(path.relative_to(ROOT)) for path in sorted((ROOT / "model" / "valbonne_model").glob("*.py"))]:
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, out / name)
    if not (out / "rtl").exists():
        (out / "rtl").symlink_to(ROOT / "rtl")

    edit(out / "tb" / "valbonne_rng_tb.sv", BENCH_EDITS)
    edit(out / "tb" / "gen_vectors.py", GENERATOR_EDITS)
    vectors = out / "tests" / "cases" / "bench"
    subprocess.run([sys.executable, str(out / "tb" / "gen_vectors.py"), "--out", str(vectors)], check=True)

    faults = compare(vectors)
    for fault in faults:
        print(f"make_bench: {fault}")
    if faults:
        sys.exit(1)
    print(f"make_bench: {vectors} holds the locked scripts, the level's ID, the strobe of each record and the time cases")


if __name__ == "__main__":
    main()
