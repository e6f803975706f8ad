"""Foulard-HDM reference model"""
