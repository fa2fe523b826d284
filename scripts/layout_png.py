#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

LIMIT_BYTES = 300_000
HIDDEN_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                 "TopVia1", "TopMetal1"]


def render(database, image, resolution):
    # Metal shapes hide the cells at this scale, so the cells show as the placement density map.
    options = [f"-display_option {{Layers/{layer} false}}" for layer in HIDDEN_LAYERS]
    options.append("-display_option {{Heat Maps/Placement Density} true}")
    script = f"""read_db {{{database}}}
save_image -resolution {resolution} {' '.join(options)} {{{image}}}
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        subprocess.run(["openroad", "-no_splash", "-exit", handle.name], check=True, env=environment,
                       stdout=subprocess.DEVNULL)
    finally:
        os.unlink(handle.name)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_png.py DATABASE IMAGE")
    database, image = sys.argv[1:]
    # Coarser pixels until the picture fits the size limit.
    for resolution in (3.0, 4.0, 6.0, 8.0, 12.0):
        render(database, image, resolution)
        size = os.path.getsize(image)
        if size <= LIMIT_BYTES:
            print(f"{image}: {size} bytes at {resolution} um a pixel")
            return
    sys.exit(f"{image}: still {size} bytes at {resolution} um a pixel")


if __name__ == "__main__":
    main()
