# Folder removal inside build/

import pathlib
import shutil


def remove(folder):
    # Refuse an empty path, '..' or anything outside build/, so that a wrong constant can never
    # remove a folder of the system.
    path = pathlib.PurePosixPath(str(folder))
    if not str(folder) or ".." in path.parts or len(path.parts) < 2 or path.parts[0] != "build":
        raise SystemExit(f"remove: '{folder}' is not inside build/")
    shutil.rmtree(path, ignore_errors=True)
