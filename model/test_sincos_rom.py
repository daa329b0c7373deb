# ============================================================================
# test_sincos_rom.py  Generated ROM against the model table
# ============================================================================

import os
import pathlib
import shlex
import subprocess
import sys

import srspm_model as model

HERE = pathlib.Path(__file__).resolve().parent
ROM = HERE.parent / "rtl" / "sincos_rom.sv"

BENCH = """
module rom_dump;
    logic        [9:0]  index;
    logic signed [11:0] cos_value;
    logic signed [11:0] sin_value;

    sincos_rom u_rom (.index(index), .cos_value(cos_value), .sin_value(sin_value));

    initial begin
        for (int i = 0; i < 1024; i++) begin
            index = 10'(i);
            #1;
            $display("%0d %0d %0d", i, cos_value, sin_value);
        end
        $finish;
    end
endmodule
"""


def test_rom_file_is_regenerated_unchanged():
    result = subprocess.run([sys.executable, str(HERE / "gen_sincos_rom.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_rom_check_detects_an_edited_file(tmp_path):
    edited = tmp_path / "sincos_rom.sv"
    edited.write_text(ROM.read_text().replace("11'd2047;", "11'd2046;", 1))
    result = subprocess.run([sys.executable, str(HERE / "gen_sincos_rom.py"), "--check",
                             "--output", str(edited)], capture_output=True, text=True)
    assert result.returncode == 1


# make model passes the simulator command from tools/. It is followed by
# the top module and the sources.
def simulator():
    command = shlex.split(os.environ.get("SMALL_SIM_CMD", ""))
    assert command, "SMALL_SIM_CMD is not set: run the model tests through make model"
    return command


def test_rom_matches_model_in_simulation(tmp_path):
    bench = tmp_path / "rom_dump.sv"
    bench.write_text(BENCH)
    run = subprocess.run(simulator() + ["rom_dump", str(ROM), str(bench)], cwd=tmp_path,
                         check=True, capture_output=True, text=True)
    rows = [line.split() for line in run.stdout.splitlines() if line[:1].isdigit()]
    assert len(rows) == 1024
    for index, cos_value, sin_value in rows:
        i = int(index)
        assert (int(cos_value), int(sin_value)) == model.sincos(i), i
