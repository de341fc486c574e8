#!/usr/bin/env python3
import datetime
import hashlib
import pathlib
import subprocess
import sys

VIEWS = {
    "hoverla_shp.gds": "layout, standard cells and SRAMs merged",
    "hoverla_shp.lef": "abstract: pins with layers and antenna figures, obstructions",
    "hoverla_shp_slow.lib": "timing model, slow corner (1.08 V, 125 C), functional mode",
    "hoverla_shp_fast.lib": "timing model, fast corner (1.32 V, -40 C), functional mode",
    "hoverla_shp.v": "netlist without physical-only cells",
    "hoverla_shp_slow.spef": "parasitics, slow corner (capacitance x 1.12)",
    "hoverla_shp_fast.spef": "parasitics, fast corner (capacitance x 0.88)",
    "hoverla_shp_typ.spef": "parasitics, typical corner, as extracted",
    "hoverla_shp_func.sdc": "constraints, functional mode, port budgets resolved",
    "hoverla_shp_shift.sdc": "constraints, scan shift mode, port budgets resolved",
    "hoverla_shp_power.rpt": "power at typical, sustained and idle workloads",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_manifest.py HANDOFF_DIR FINAL_STAGE_HASH")
    folder = pathlib.Path(sys.argv[1])
    stage = pathlib.Path(sys.argv[2]).read_text().split()[0]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()

    lines = [
        "hoverla_shp hand-off views",
        f"commit {commit}" + (" with uncommitted changes" if changed else ""),
        f"built {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by make handoff",
        f"flow run {stage[:16]} (hash of the final stage's inputs)",
        "",
    ]
    for name, content in VIEWS.items():
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"FAIL handoff: {path} is missing or empty")
        lines.append(f"{name:24} {path.stat().st_size:>11} {sha256(path)}  {content}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
