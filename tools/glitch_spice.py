import os
import shutil
import subprocess
from pathlib import Path

SIMULATOR = "ngspice"
TIMEOUT_S = 900

# MODELS
# Sections of the kit's corner libraries for the core devices, the pads' high-voltage devices, their
# resistors and diodes.
SECTIONS = {
    "slow": {"cornerMOSlv.lib": "mos_ss", "cornerMOShv.lib": "mos_ss", "cornerRES.lib": "res_wcs",
             "cornerDIO.lib": "dio_ss"},
    "fast": {"cornerMOSlv.lib": "mos_ff", "cornerMOShv.lib": "mos_ff", "cornerRES.lib": "res_bcs",
             "cornerDIO.lib": "dio_ff"},
}


class SimulationError(Exception):
    pass


def available():
    return shutil.which(SIMULATOR) is not None


def model_lines(kit, corner, pads):
    models = f"{kit}/libs.tech/ngspice/models"
    lines = [f".lib {models}/cornerMOSlv.lib {SECTIONS[corner]['cornerMOSlv.lib']}"]
    if pads:
        for name in ("cornerMOShv.lib", "cornerRES.lib", "cornerDIO.lib"):
            lines.append(f".lib {models}/{name} {SECTIONS[corner][name]}")
    lines.append(f".include {kit}/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    if pads:
        lines.append(f".include {kit}/libs.ref/sg13g2_io/spice/sg13g2_io.spi")
        # The pads' resistors take the substrate as a named node, which the deck ties to ground.
        lines += [".global sub!", "vsubstrate sub! 0 0"]
    return lines


def transient(kit, folder, name, circuit, probes, stop_ns, step_ns):
    """Runs one transient and returns the time axis and each probe's waveform, in ns and V."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    if not (folder / ".spiceinit").exists():
        shutil.copy(Path(kit) / "libs.tech/ngspice/.spiceinit", folder / ".spiceinit")
    data = folder / f"{name}.data"
    data.unlink(missing_ok=True)
    vectors = " ".join(probes)
    deck = circuit + [
        f".tran {step_ns}n {stop_ns}n",
        ".control",
        "set wr_singlescale",
        "set wr_vecnames",
        "option numdgt=7",
        "run",
        f"wrdata {data.name} {vectors}",
        ".endc",
        ".end",
    ]
    (folder / f"{name}.sp").write_text("\n".join(deck) + "\n")
    environment = dict(os.environ, PDK_ROOT=str(Path(kit).parent), PDK=Path(kit).name, OMP_NUM_THREADS="1")
    try:
        done = subprocess.run([SIMULATOR, "-b", f"{name}.sp"], cwd=folder, env=environment,
                              capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{folder}/{name}.sp: timed out after {TIMEOUT_S} s")
    log = folder / f"{name}.log"
    log.write_text(done.stdout + done.stderr)
    trouble = [line for line in (done.stdout + done.stderr).splitlines()
               if "timestep too small" in line.lower() or "singular matrix" in line.lower()
               or "no convergence" in line.lower() or line.lower().startswith("error")]
    if done.returncode != 0 or trouble or not data.exists():
        reason = trouble[0] if trouble else f"exit {done.returncode}"
        raise SimulationError(f"{folder}/{name}.sp: {reason} (log {log})")
    rows = data.read_text().split("\n")
    header = rows[0].split()
    if header[0] != "time" or len(header) != len(probes) + 1:
        raise SimulationError(f"{data}: unexpected columns {header[:4]}")
    times, waves = [], [[] for _ in probes]
    for row in rows[1:]:
        fields = row.split()
        if not fields:
            continue
        times.append(float(fields[0]) * 1e9)
        for index, value in enumerate(fields[1:]):
            waves[index].append(float(value))
    if len(times) < 10:
        raise SimulationError(f"{data}: only {len(times)} time points")
    return times, waves


def ac(kit, folder, name, circuit, probes, start_hz, stop_hz, points):
    """Runs one AC sweep, points per decade from start to stop, and returns the frequencies in Hz and each
    probe's complex value."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    if not (folder / ".spiceinit").exists():
        shutil.copy(Path(kit) / "libs.tech/ngspice/.spiceinit", folder / ".spiceinit")
    data = folder / f"{name}.data"
    data.unlink(missing_ok=True)
    sweep = f"lin 1 {start_hz} {stop_hz}" if start_hz == stop_hz else f"dec {points} {start_hz} {stop_hz}"
    deck = circuit + [
        f".ac {sweep}",
        ".control",
        "set wr_singlescale",
        "set wr_vecnames",
        "option numdgt=9",
        "run",
        f"wrdata {data.name} {' '.join(probes)}",
        ".endc",
        ".end",
    ]
    (folder / f"{name}.sp").write_text("\n".join(deck) + "\n")
    environment = dict(os.environ, PDK_ROOT=str(Path(kit).parent), PDK=Path(kit).name, OMP_NUM_THREADS="1")
    try:
        done = subprocess.run([SIMULATOR, "-b", f"{name}.sp"], cwd=folder, env=environment,
                              capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{folder}/{name}.sp: timed out after {TIMEOUT_S} s")
    log = folder / f"{name}.log"
    log.write_text(done.stdout + done.stderr)
    trouble = [line for line in (done.stdout + done.stderr).splitlines()
               if "singular matrix" in line.lower() or "no convergence" in line.lower()
               or line.lower().startswith("error")]
    if done.returncode != 0 or trouble or not data.exists():
        reason = trouble[0] if trouble else f"exit {done.returncode}"
        raise SimulationError(f"{folder}/{name}.sp: {reason} (log {log})")
    rows = [row.split() for row in data.read_text().splitlines() if row.strip()]
    # A complex vector takes two columns, its real and its imaginary part.
    if not rows or rows[0][0] != "frequency" or len(rows[0]) != 2 * len(probes) + 1:
        raise SimulationError(f"{data}: unexpected columns {rows[0][:4] if rows else []}")
    frequencies, values = [], [[] for _ in probes]
    for fields in rows[1:]:
        frequencies.append(float(fields[0]))
        for index in range(len(probes)):
            values[index].append(complex(float(fields[1 + 2 * index]), float(fields[2 + 2 * index])))
    if not frequencies:
        raise SimulationError(f"{data}: no frequency points")
    return frequencies, values
